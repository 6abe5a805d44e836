source [file join [file dirname [info script]] check_options.tcl]
source [file join [file dirname [info script]] area.tcl]

set database [env_or CHECK_DB build/flow/results/sky130hd/csitx/base/2_floorplan.odb]
read_db $database
set block [ord::get_db_block]

# AS SIZED
# The die was sized from the netlist of RTL freeze, so the rounding of the core to whole
# sites and rows is all that may separate that netlist's figure from the target. The
# current netlist's figure is reported beside it.
set target [limit utilization 0.48]
set tolerance [limit tolerance 0.005]
check_limit_names
set failures 0
if {[catch {sized_utilization $block} sized]} {
    set sized_line "FAIL $sized"
    incr failures
} else {
    set verdict PASS
    if {abs([dict get $sized target] - $target) > 1e-6 || abs([dict get $sized frozen] - $target) > $tolerance} {
        set verdict FAIL
        incr failures
    }
    set sized_line [format "%-4s %.2f%% at RTL freeze (cells %.0f um2, macros %.0f um2; sized for %.2f%%),\
        against %.2f%% +/- %.2f points" $verdict [expr {100 * [dict get $sized frozen]}] \
        [dict get $sized frozen_cells] [dict get $sized macros] [expr {100 * [dict get $sized target]}] \
        [expr {100 * $target}] [expr {100 * $tolerance}]]
    append sized_line [format "\nINFO %.2f%% at the floorplan with the current netlist (cells %.0f um2)" \
        [expr {100 * [dict get $sized utilization]}] [dict get $sized cells]]
}

# NOW
set now [current_utilization $block]
set now_line [format "INFO %.2f%% in this database (%d cells %.0f um2, %d taps %.0f um2, %d macros %.0f um2;\
    fillers %.0f um2 not counted)" [expr {100 * [dict get $now utilization]}] \
    [dict get $now cell_count] [dict get $now cells] [dict get $now tap_count] [dict get $now taps] \
    [dict get $now macro_count] [dict get $now macros] [dict get $now fillers]]
if {[dict get $now macro_count] != 8} {
    set now_line "FAIL [string range $now_line 5 end], 8 macros expected"
    incr failures
}

# REPORT
set core [$block getCoreArea]
set report [open $out/utilization.rpt w]
puts $report "Database:   $database"
puts $report [format "Core:       %.2f x %.2f um, %.0f um2" [um [$core dx]] [um [$core dy]] [core_area_um2 $block]]
puts $report "Definition: standard cells plus macros over the core area"
puts $report ""
puts $report $sized_line
puts $report $now_line
puts $report ""
puts $report [expr {$failures ? "UTILIZATION FAILED" : "UTILIZATION PASSED"}]
close $report

set report [open $out/utilization.rpt]
puts [read $report]
close $report
exit [expr {$failures ? 1 : 0}]
