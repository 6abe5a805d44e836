# TIMING AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, which exists only once
# the tree is built, so the SDC is read again before timing repair. ORFS drops SDC_FILE
# by this stage, hence FLOW_SDC.
set ::clock_tree_built 1
# The flow SDC measures the reset pins' mean clock arrival as it is read
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] reset_delays.tcl]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
