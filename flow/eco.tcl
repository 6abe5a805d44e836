# FINAL DATABASE AND SIGN-OFF PARASITICS
# The parasitics are read from the sign-off's extraction. Extracting in this session
# instead left wires that detailed routing then refused (DRT-1010).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set spef $::env(ECO_SPEF_DIR)
read_spef -corner slow $spef/ss_100C_1v60.spef
read_spef -corner fast $spef/ff_n40C_1v95.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
puts [format "ECO before repair: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
report_tns

# REPAIR
proc placement_of {inst} {
    set box [$inst getBBox]
    return [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
}

remove_fillers
source [file join [file dirname [info script]] padding.tcl]
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [placement_of $inst]
}
global_route -start_incremental
repair_timing -setup_margin 0.05 -hold_margin 0.05 -repair_tns 100 -verbose

# Only new and resized cells may move, so that the rest of the routing stays valid
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# CHANGED NETS
# Every net on a new, resized or moved cell loses its wires and is routed again
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [placement_of $inst]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $nets] nets rerouted on $changed new, resized or moved cells"
global_route -end_incremental -allow_congestion

# ROUTING AND FILL
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_eco.odb
