# CORNER
set corner [env_or CHECK_CORNER slow]
set corner_libs {slow ss_100C_1v60 fast ff_n40C_1v95}
if {![dict exists $corner_libs $corner]} {
    utl::error FLW 952 "Corner $corner is neither slow nor fast."
}
set pdk_root [env_or PDK_ROOT /opt/pdk]
set flow_home [env_or FLOW_HOME /opt/orfs/flow]
set cell_lib $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[dict get $corner_libs $corner].lib
# The SRAM has a typical view only, so the same copy serves both corners, as in the flow
set sram_lib [env_or CHECK_SRAM_LIB build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
read_liberty $cell_lib
read_liberty $sram_lib

# DATABASE AND CONSTRAINTS
set database [env_or CHECK_DB build/flow/results/sky130hd/csitx/base/4_cts.odb]
set sdc [env_or CHECK_SDC constraints/csitx_func.sdc]
read_db $database
read_sdc $sdc
source $flow_home/platforms/sky130hd/setRC.tcl

# CLOCKS
# Clocks are propagated once a tree is built, which shows as clock ports that drive only
# buffers or inverters. Before that they stay ideal. Antenna diodes that routing adds to
# a clock port's net are not loads of the tree.
proc is_repeater {master} {
    set cell [get_lib_cells -quiet [$master getName]]
    return [expr {[llength $cell] && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

set clock_tree_built 1
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set term [[ord::get_db_block] findBTerm [get_full_name $source]]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
        foreach load [[$term getNet] getITerms] {
            set master [[$load getInst] getMaster]
            if {[$master getType] eq "CORE_ANTENNACELL"} continue
            if {[$load isInputSignal] && ![is_repeater $master]} { set clock_tree_built 0 }
        }
    }
}
if {$clock_tree_built} { set_propagated_clock [all_clocks] }

# PARASITICS
# A SPEF name may hold {corner}, which stands for the Liberty corner's name
# (ss_100C_1v60), as the sign-off names its extraction of each corner
set spef [env_or CHECK_SPEF ""]
if {$spef ne ""} {
    set spef [string map [list "{corner}" [dict get $corner_libs $corner]] $spef]
    read_spef $spef
    set parasitics "SPEF $spef"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement (estimate_parasitics -placement)"
}

# REPORT
set session_lines [list \
    "Database:   $database" \
    "Corner:     $corner ([file tail $cell_lib], SRAM [file tail $sram_lib])" \
    "SDC:        $sdc" \
    "Parasitics: $parasitics" \
    "Clocks:     [expr {$clock_tree_built ? "propagated through the built tree" : "ideal, no clock tree in the database"}]"]
