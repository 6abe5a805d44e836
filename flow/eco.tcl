# FINAL DATABASE AND SIGN-OFF PARASITICS
# The parasitics are read from the sign-off's extraction. Extracting in this session
# instead left wires that detailed routing then refused (DRT-1010).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set spef $::env(ECO_SPEF_DIR)
read_spef -corner slow $spef/ss_100C_1v60.spef
read_spef -corner fast $spef/ff_n40C_1v95.spef
set_dont_use $::env(DONT_USE_CELLS)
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
set ::eco_macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::eco_macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [placement_of $inst]
}

# Slew and capacitance first, since their buffers change the timing. Every net is routed
# again below, so the margins are a fifth, as at the tree stage. The SRAM read nets run
# in the most crowded channels, and a buffer that repair added to one on run H's routed
# database was routed through its macro (9 shorts), so they keep the buffers of the
# repair at global route.
set read_nets [get_nets -of_objects [get_pins -of_objects [get_cells -hierarchical *u_sram] -filter "name =~ dout1*"]]
set_dont_touch $read_nets
repair_design -slew_margin 20 -cap_margin 20 -verbose
unset_dont_touch $read_nets

# CLOCK LEAVES
# Sign-off holds clock pins to 150 ps of slew at the typical corner, about 0.22 ns at
# the slow one. A few leaf nets end far from their driver after routing: SRAM clock pins
# whose tree buffer stands in the next channel, with the antenna diodes of every repair
# round on the same net, and fabric registers that placement spread over 900 um (0.38 ns
# at the slow corner, run H). The late pins of such a net get a clock buffer beside them,
# one for each 200 um square, or outside the macro edge for an SRAM pin.
set leaf_slew_limit 0.22
set leaf_groups [dict create]
foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $leaf_slew_limit} continue
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend leaf_groups [list $net [expr {int($x / 200)}] [expr {int($y / 200)}]] [list $pin $x $y]
}
set leaf_index 0
dict for {key members} $leaf_groups {
    set pins [lmap member $members { lindex $member 0 }]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members]}]
    foreach box $::eco_macro_boxes {
        lassign $box x1 y1 x2 y2
        if {$x < $x1 - 15 || $x > $x2 + 15 || $y < $y1 - 15 || $y > $y2 + 15} continue
        set moves [list [list [expr {abs($x - $x1)}] [expr {$x1 - 15}] $y] [list [expr {abs($x2 - $x)}] [expr {$x2 + 15}] $y] \
            [list [expr {abs($y - $y1)}] $x [expr {$y1 - 15}]] [list [expr {abs($y2 - $y)}] $x [expr {$y2 + 15}]]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins $pins -location [list $x $y] \
        -buffer_name clock_leaf_$leaf_index -net_name clock_leaf_$leaf_index
    incr leaf_index
}
puts "ECO: $leaf_index clock leaf buffers on [llength [dict keys $leaf_groups]] pin groups"

# RESET PIN DELAYS
# Shift-mode removal is not timed here, since the flow's constraints hold test_mode at 0.
# The script adds delay cells only where a reset pin still reaches a flop or a bypass mux
# through plain buffers, so on a database whose tree stage already ran it nothing changes.
source [file join [file dirname [info script]] reset_delays.tcl]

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

# TOUCHED NETS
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
puts "ECO: [dict size $nets] nets touched by $changed new, resized or moved cells"

# GLOBAL ROUTE
# Global routing of only the touched nets sees the routed wires of all others, which
# fill the spine and the channels: on run R, 297 to 323 of the 1,653 touched nets got
# guides over three times their pin span, up to 8 mm for 425 um of pins, with the
# incremental global route and with one that routed only the unrouted nets. The ECO
# therefore routes every signal net again from a new global route, with the routing
# stage's layer adjustments and overflow rule.
set stripped 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr stripped
    }
}
puts "ECO: wires of $stripped nets destroyed"
source [file join [file dirname [info script]] pre_global_route.tcl]
global_route {*}$::env(GLOBAL_ROUTE_ARGS)

# Touched nets that run far past their pins
set detours {}
dict for {name net} $nets {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} continue
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set span [expr {($width + $height) / 1000.0}]
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {$length + max([$box dx], [$box dy]) / 1000.0}]
    }
    if {$length > 3 * $span + 100} { lappend detours [list $name $length $span] }
}
puts "ECO: [llength $detours] touched nets run over three times their pin span in the global route"
foreach detour [lrange [lsort -real -decreasing -index 1 $detours] 0 9] {
    puts [format "  %s %.0f um of guides for %.0f um of pins" {*}$detour]
}

# ANTENNAS BEFORE ROUTING
# As in the routing stage's hook. Run S's ECO went without this round, met 457 antenna
# nets after its first detailed route, and the reroute of their 675 diodes still had 199
# violations in its 15th iteration.
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose

# ROUTING AND ANTENNAS
# Rerouted nets can break an antenna rule again, and two nets of run H kept theirs
# through the routing stage's two rounds, so the ECO repeats the rounds. The diodes'
# nets are routed again with the overflow that the global route accepted, or detailed
# routing refuses their guides (DRT-0352, trial on run H). The repair takes no ratio
# margin, as in the routing stage, because it checks every net of the block and strips
# the wires of each net that it gives a diode, so a margin also rips up nets that pass.
# With a 10% margin on run N2 it inserted 239 diodes where 71 nets failed the rule.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]

detailed_route {*}$route_args
set antenna_round 0
while {[check_antennas] && $antenna_round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas -allow_congestion
    detailed_route {*}$route_args
    incr antenna_round
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_eco.odb
