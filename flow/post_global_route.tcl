# ANTENNAS
# The SRAM inputs get their gate area from the flow's copy of the LEF. The margin keeps
# nets that detailed routing lengthens under the limit. The diodes' nets are rerouted
# with the overflow that the stage accepted: without -allow_congestion the reroute
# searched the congested gcells for nets to move and ran on for over ten minutes after
# inserting 1,996 diodes (run Et, as in run B).
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# REPAIR WITH THE DIODES
# The stage's own repair runs before its timing repair and before the diodes go in. Run
# R's global route ended with 117 pins over the slew limit, and its sign-off had 59 nets
# over the limit with more than 100 fF of wire, 47 of them with diodes (up to 66, at
# about 1 fF each), so slew and capacitance are repaired again here, and the nets that
# this changes are routed again.
estimate_parasitics -global_routing
repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
repair_antennas -iterations 2 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_after_repair.log
estimate_parasitics -global_routing
