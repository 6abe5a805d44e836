# PORT ENVIRONMENT
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so its arcs carry 10% at every corner
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# SLEW
# The SRAM Liberty limits address and mask slew to 0.04 ns, the end of its own tables,
# which no driver meets. The flow reads a copy without that limit, and those pins are held
# to the design limit here, the 0.5 ns that the SRAM states for its other pins.
set_max_transition 0.5 [current_design]

# CROSSINGS
# Each link FIFO passes Gray pointers both ways between its link clock and core_clk, and
# the csr passes configuration and status between ahb_hclk and core_clk by handshake.
# Each mode bounds these pairs in its own file.
set crossings {
    link0_clk core_clk  core_clk link0_clk
    link1_clk core_clk  core_clk link1_clk
    link2_clk core_clk  core_clk link2_clk
    link3_clk core_clk  core_clk link3_clk
    ahb_hclk  core_clk  core_clk ahb_hclk
}

# RESETS
# Each reset pin and the clock of the domain it resets, for the modes that time the pins
set reset_clocks {
    core_rst_n  core_clk
    link0_rst_n link0_clk
    link1_rst_n link1_clk
    link2_rst_n link2_clk
    link3_rst_n link3_clk
    ahb_hresetn ahb_hclk
}
set resets [get_ports {link*_rst_n core_rst_n ahb_hresetn}]

# SCAN PORTS
# Each chain is stitched in one clock domain, and its port pair is timed against that
# clock. The stitching script takes the chains of each domain from this table, scan_in
# and scan_out index by index.
set scan_port_clocks {
    link1_clk link0_clk link2_clk link3_clk core_clk  link1_clk link0_clk link2_clk
    core_clk  core_clk  link3_clk core_clk  core_clk  core_clk  core_clk  core_clk
    ahb_hclk  core_clk  core_clk  core_clk  core_clk  core_clk  core_clk  ahb_hclk
    core_clk  core_clk  core_clk  core_clk  core_clk  core_clk  core_clk  core_clk
    core_clk  core_clk  core_clk  core_clk  core_clk
}
