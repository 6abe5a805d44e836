source constraints/csitx_func.sdc

# SCAN ENABLE
# Sign-off holds scan_en at 0 in func and times it in shift. The flow closes both modes
# with this one SDC, so it frees scan_en and times it as shift does, against every clock
# at its mean arrival, which gives the enable tree hold repair. The setup side gets 30%
# of each functional period. test_mode stays at 0: in both modes it is a constant.
unset_case_analysis [get_ports scan_en]
foreach clock {core_clk link0_clk link1_clk link2_clk link3_clk ahb_hclk} {
    set launch [at_mean_arrival $clock]
    set budget [expr {0.30 * [get_property [get_clocks $clock] period]}]
    set_input_delay {*}$launch -max $budget -add_delay [get_ports scan_en]
    set_input_delay {*}$launch -min 0.0     -add_delay [get_ports scan_en]
}
# Against the other clocks each of these delays is a crossing, which func bounds to 5 ns.
# The enable's setup side is bounded to 20 ns instead, what the 50 ns shift period leaves
# after its 15 ns input budget, uncertainty and setup.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports scan_en]

# RESETS
# In shift the reset pins are timed against their domain's clock, and their removal
# checks want hold repair. The flow gives them an early arrival at the slow corner's
# mean clock arrival, measured when this file is read, and a late arrival of zero as
# in func. At the mean for both, func's 5 ns bound was charged the clock latency and
# timing repair removed the reset delay cells (run H).
unset_path_exceptions -hold -from $resets
foreach {port clock} $reset_clocks {
    set_input_delay -clock $clock -max 0.0 [get_ports $port]
    set_input_delay -clock $clock -min [mean_clock_arrival $clock slow] [get_ports $port]
}
