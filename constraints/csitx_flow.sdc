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
# checks want hold repair on the short paths into the reset synchronizers. The flow
# gives them an early arrival at the clock's mean arrival at the slow corner, which is
# measured when this file is read, so it is read once the parasitics are estimated. The
# late arrival stays at zero, as func has it, so that func's 5 ns bound is not charged
# the clock latency: with both arrivals at the mean, timing repair removed the reset
# delay cells to meet the bound, and the removal checks then failed (run H). A -min
# delay alone would leave the ports without a late arrival, and the bound would then
# time nothing.
unset_path_exceptions -hold -from $resets
foreach {port clock} $reset_clocks {
    set_input_delay -clock $clock -max 0.0 [get_ports $port]
    set_input_delay -clock $clock -min [mean_clock_arrival $clock slow] [get_ports $port]
}
