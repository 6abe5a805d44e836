source [file join [file dirname [info script]] padding.tcl]

# FLOORPLAN FROM THE DATABASE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]

set macro_boxes {}
set columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict lappend columns [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
}
set ::clock_tree_macros $macro_boxes
set column_spans [lsort -integer -index 0 [dict keys $columns]]

# Strips are the logic areas left, between and right of the macro columns
set strips {}
set left $core_left
foreach span $column_spans {
    lappend strips [list $left [lindex $span 0]]
    set left [lindex $span 1]
}
lappend strips [list $left $core_right]

set port [$block findBTerm core_clk]
set pin_box [$port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# The trunk runs in the channel between macro rows that is nearest the pin
set trunk_y ""
foreach span $column_spans {
    set rows [lsort -integer -index 0 [dict get $columns $span]]
    for {set i 1} {$i < [llength $rows]} {incr i} {
        set middle [expr {([lindex $rows [expr {$i - 1}] 1] + [lindex $rows $i 0]) / 2}]
        if {$trunk_y eq "" || abs($middle - $pin_y) < abs($trunk_y - $pin_y)} { set trunk_y $middle }
    }
}

# Strips in order from the pin
set strips [lsort -integer -decreasing -index 0 $strips]
if {$pin_x < ($core_left + $core_right) / 2} { set strips [lreverse $strips] }

# PLACEMENT PROCS
# The levels above the taps are inverters, four to every register, since an inverter
# drives a long wire in about half the time of a clock buffer of the same size
set trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_8]

proc clear_of_macros {x y} {
    set margin 20000
    foreach box $::clock_tree_macros {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
            set moves [list [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
                [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]]]
            set best ""
            foreach move $moves {
                set distance [expr {abs([lindex $move 0] - $x) + abs([lindex $move 1] - $y)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    lassign $move new_x new_y
                }
            }
            return [list $new_x $new_y]
        }
    }
    return [list $x $y]
}

proc place_clock_cell {name master x y} {
    set block [ord::get_db_block]
    lassign [clear_of_macros $x $y] x y
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend ::clock_tree_cells $inst
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [output_pin $inst] connect $net
    return $inst
}

proc output_pin {inst} {
    set pin [$inst findITerm Y]
    if {$pin eq "NULL"} { set pin [$inst findITerm X] }
    return $pin
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
}

proc output_net {inst} {
    return [[output_pin $inst] getNet]
}

set ::clock_tree_cells {}

# SINKS
set root_net [$port getNet]
set gates {}
set sinks {}
set macro_pins {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend macro_pins $iterm
    } elseif {[string match *dlclkp* [[$inst getMaster] getName]]} {
        lappend gates $iterm
    } else {
        lappend sinks $iterm
    }
}

# An SRAM clock pin is placed by the pin, not by the macro, since the two clock pins of
# one macro are on different edges, 650 um or more apart
proc location_of {iterm} {
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} { set box [$iterm getBBox] }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre_of {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [location_of $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# A group of sinks over a size limit is cut across its longer side into equal parts
proc split_group {sinks size} {
    set parts [expr {([llength $sinks] + $size - 1) / $size}]
    if {$parts <= 1} { return [list $sinks] }
    set located [lmap iterm $sinks { concat [location_of $iterm] [list $iterm] }]
    set by_x [lsort -integer -index 0 $located]
    set by_y [lsort -integer -index 1 $located]
    set sorted $by_y
    if {[lindex $by_x end 0] - [lindex $by_x 0 0] >= [lindex $by_y end 1] - [lindex $by_y 0 1]} {
        set sorted $by_x
    }
    set part_size [expr {([llength $sorted] + $parts - 1) / $parts}]
    set groups {}
    for {set first 0} {$first < [llength $sorted]} {incr first $part_size} {
        lappend groups [lmap entry [lrange $sorted $first [expr {$first + $part_size - 1}]] { lindex $entry 2 }]
    }
    return $groups
}

# TAP GRID
# Each strip is cut into columns and rows of about the tap pitch on either side of the
# trunk, and every register and macro clock pin joins the nearest cell. Each column has
# a rib for the near half of its rows on each side and one for the far half, since on
# run R a rib for a whole side drove 0.37 pF over 1,860 um and its taps saw 0.65 ns
# of slew at sign-off.
set pitch [expr {int([expr {[info exists ::env(CLOCK_TAP_PITCH)] ? $::env(CLOCK_TAP_PITCH) : 330}] * $dbu)}]
set cells {}
set rib_columns {}
foreach strip $strips {
    lassign $strip x0 x1
    set columns_in_strip [expr {max(1, round(double($x1 - $x0) / $pitch))}]
    for {set i 0} {$i < $columns_in_strip} {incr i} {
        set x [expr {int($x0 + ($i + 0.5) * ($x1 - $x0) / $columns_in_strip)}]
        foreach {side y0 y1} [list north $trunk_y $core_top south $core_bottom $trunk_y] {
            set rows_in_side [expr {max(1, round(double($y1 - $y0) / $pitch))}]
            for {set j 0} {$j < $rows_in_side} {incr j} {
                set y [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $rows_in_side}]
                set half [expr {$rows_in_side > 1 && abs($y - $trunk_y) > ($y1 - $y0) / 2 ? "far" : "near"}]
                if {![dict exists $rib_columns $strip] || [list $x $side $half] ni [dict get $rib_columns $strip]} {
                    dict lappend rib_columns $strip [list $x $side $half]
                }
                lappend cells [list $strip [list $x $side $half] $x $y]
            }
        }
    }
}

proc nearest_cell {iterm cells} {
    lassign [location_of $iterm] x y
    set best ""
    set index 0
    foreach cell $cells {
        set distance [expr {abs([lindex $cell 2] - $x) + abs([lindex $cell 3] - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $index
        }
        incr index
    }
    return $nearest
}

set members {}
foreach iterm $sinks {
    dict lappend members [nearest_cell $iterm $cells] $iterm
}
set macro_members {}
foreach iterm $macro_pins {
    dict lappend macro_members [nearest_cell $iterm $cells] $iterm
}

# CLOCK GATES
# Each clock gate's registers are taken by tap cell and cut into shares of at most 32,
# and every share gets a gate of its own at its centre, the gate itself for the first
# share and a clone for each other, with the same enable and test enable. A gate
# drives two leaf buffers of at most 16 registers, which drive them without a tree
# below, so every gated register has a gate tap, a gate and a leaf above it, as many
# levels as a register tap's tree. A share of fewer than 8 registers within 150 um of
# another joins it. On run Z the gearbox gates (683 registers each) were the latest
# branches, at 4.006 ns, behind one gate, its long wire and four levels of the tree
# builder's buffers, and a line descriptor gate reached its registers across port 1's
# column with 0.26 ns of clock slew at tt (run R).
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set leaf_size 16
set share_size 32
set share_minimum 8
set share_reach [expr {150 * $dbu}]
set clock_gates {}
set clones 0
set leaves 0
foreach iterm $gates {
    set gate [$iterm getInst]
    set gated_net [[$gate findITerm GCLK] getNet]
    set by_cell {}
    foreach load [$gated_net getITerms] {
        if {[$load isInputSignal]} { dict lappend by_cell [nearest_cell $load $cells] $load }
    }
    set shares {}
    foreach cell_sinks [dict values $by_cell] { lappend shares {*}[split_group $cell_sinks $share_size] }
    set shares [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $shares]

    # Small shares near another
    set kept {}
    foreach share $shares {
        lassign [centre_of $share] x y
        set joined ""
        if {[llength $share] < $share_minimum} {
            set index 0
            foreach other $kept {
                lassign [centre_of $other] other_x other_y
                if {$joined eq "" && abs($other_x - $x) + abs($other_y - $y) <= $share_reach} { set joined $index }
                incr index
            }
        }
        if {$joined eq ""} {
            lappend kept $share
        } else {
            lset kept $joined [concat [lindex $kept $joined] $share]
        }
    }

    # One gate a share
    set part 0
    foreach share $kept {
        foreach load $share { $load disconnect }
        if {$part == 0} {
            set share_gate $gate
            $share_gate swapMaster $gate_master
            set share_net $gated_net
        } else {
            set share_gate [odb::dbInst_create $block $gate_master "[$gate getName]_clone_$part"]
            foreach pin {GATE SCE} { [$share_gate findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            set share_net [odb::dbNet_create $block "[$gated_net getName]_clone_$part"]
            $share_net setSigType CLOCK
            [$share_gate findITerm GCLK] connect $share_net
            incr clones
        }
        lassign [clear_of_macros {*}[centre_of $share]] x y
        $share_gate setLocation [expr {$x - [$gate_master getWidth] / 2}] [expr {$y - [$gate_master getHeight] / 2}]
        $share_gate setPlacementStatus PLACED
        set leaf_index 0
        foreach group [split_group $share $leaf_size] {
            lassign [centre_of $group] leaf_x leaf_y
            set leaf [place_clock_cell "[$gate getName]_leaf_${part}_$leaf_index" $leaf_master $leaf_x $leaf_y]
            [input_of $leaf] connect $share_net
            foreach load $group { $load connect [output_net $leaf] }
            incr leaf_index
            incr leaves
        }
        lappend clock_gates [$share_gate findITerm CLK]
        incr part
    }
}

# Clock gates within the gate reach of one another share a tap
set reach [expr {150 * $dbu}]
set gate_groups {}
foreach iterm $clock_gates {
    lassign [location_of $iterm] x y
    set joined ""
    set index 0
    foreach group $gate_groups {
        foreach other $group {
            lassign [location_of $other] other_x other_y
            if {abs($other_x - $x) + abs($other_y - $y) <= $reach} { set joined $index }
        }
        incr index
    }
    if {$joined eq ""} {
        lappend gate_groups [list $iterm]
    } else {
        lset gate_groups $joined [concat [lindex $gate_groups $joined] [list $iterm]]
    }
}

# TRUNK, HUBS AND RIBS
# Root at the pin, and two hubs for each strip on the root net, one for the ribs on
# each side of the trunk, since one hub for both sides of the far strip had 0.75 ns of
# slew at its ribs. The hubs of the farthest strip stand beside those of the strip
# before it, so that the root net ends there and the long run to the far strip is
# driven by hubs of their own. The far strip's ribs stand at its near edge, so that
# the long run carries the hub's load only as far as there: with the ribs at their
# columns the far strip's gated registers came 0.11 ns later at the tree stage.
set inward [expr {$pin_x > ($core_left + $core_right) / 2 ? -10000 : 10000}]
set root [place_clock_cell core_clk_root $trunk_master [expr {$pin_x + $inward}] $trunk_y]
foreach iterm [concat $sinks $macro_pins $gates] { $iterm disconnect }
[input_of $root] connect $root_net

set hubs {}
set index 0
foreach strip $strips {
    set x [expr {([lindex $strip 0] + [lindex $strip 1]) / 2}]
    if {$index == [llength $strips] - 1 && $index > 0} {
        set before [lindex $strips end-1]
        set x [expr {([lindex $before 0] + [lindex $before 1]) / 2 - $inward}]
    }
    foreach side {north south} {
        set offset [expr {$side eq "north" ? 10000 : -10000}]
        set hub [place_clock_cell core_clk_hub_${index}_$side $trunk_master $x [expr {$trunk_y + $offset}]]
        [input_of $hub] connect [output_net $root]
        dict set hubs [list $index $side] $hub
    }
    incr index
}

set ribs {}
set far_ribs 0
set index 0
foreach strip $strips {
    foreach column [dict get $rib_columns $strip] {
        lassign $column x side half
        set offset [expr {$side eq "north" ? 5000 : -5000}]
        if {$half eq "far"} { set x [expr {$x + 5000}] }
        if {$index == [llength $strips] - 1 && $index > 0} {
            set edge [expr {$inward < 0 ? [lindex $strip 1] : [lindex $strip 0]}]
            set x [expr {$edge + (2 + $far_ribs) * $inward}]
            incr far_ribs
        }
        set rib [place_clock_cell core_clk_rib_[dict size $ribs] $trunk_master $x [expr {$trunk_y + $offset}]]
        [input_of $rib] connect [output_net [dict get $hubs [list $index $side]]]
        dict set ribs $column $rib
    }
    incr index
}

# A hub that drives only the rib beside it is a clkinv_4, to lighten the root. On run N2
# the root drove 0.50 pF, and its slew of about 0.53 ns at the hub inputs slowed every hub.
set light_hub_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_4]
foreach hub [dict values $hubs] {
    set loads 0
    foreach iterm [[output_net $hub] getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 1} { $hub swapMaster $light_hub_master }
}

# TAPS
# The tree builder gathers the sinks of a net of more than 200 into clusters behind buffers
# of their own, which is one level more (0.3 to 0.5 ns at the slow corner), so a fuller
# cell is cut across its longer side into taps of at most 200 registers. On run N2 every
# register tap of 220 or more had that level, and none of 190 or fewer.
set tap_size 200
set tap_nets {}
dict for {cell_index cell_sinks} $members {
    set column [lindex $cells $cell_index 1]
    set groups [split_group $cell_sinks $tap_size]
    set part 0
    foreach group $groups {
        set name [expr {[llength $groups] > 1 ? "core_clk_tap_${cell_index}_${part}_registers" : "core_clk_tap_${cell_index}_registers"}]
        lassign [centre_of $group] x y
        set tap [place_clock_cell $name $tap_master $x $y]
        [input_of $tap] connect [output_net [dict get $ribs $column]]
        foreach iterm $group { $iterm connect [output_net $tap] }
        lappend tap_nets [[output_net $tap] getName]
        incr part
    }
}

# SRAM clock pins get taps of their own, which drive their one or two pins without a
# tree. On a register tap the tree builder moves the registers behind a buffer of their
# own, and the tap, placed between them and the SRAM pins, drove a 450 um net. On run N2
# the four such taps beside column 0 were the latest branches (3.50 to 3.70 ns). An SRAM
# tap is a clkinv_4 to spare its rib, since on run Q the ribs beside the macro columns
# had up to 0.56 ns of slew.
set macro_tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_4]
dict for {cell_index pins} $macro_members {
    set column [lindex $cells $cell_index 1]
    lassign [centre_of $pins] x y
    set tap [place_clock_cell core_clk_tap_${cell_index}_macros $macro_tap_master $x $y]
    [input_of $tap] connect [output_net [dict get $ribs $column]]
    foreach iterm $pins { $iterm connect [output_net $tap] }
}

# A gate tap is a clkinv_16 on the rib of its gates' cell, so that the gate stands in
# place of a register tree's top buffer
set index 0
foreach group $gate_groups {
    lassign [centre_of $group] x y
    set column [lindex $cells [nearest_cell [lindex $group 0] $cells] 1]
    set nearest [dict get $ribs $column]
    set tap [place_clock_cell core_clk_tap_${index}_gates $trunk_master $x $y]
    [input_of $tap] connect [output_net $nearest]
    foreach iterm $group { $iterm connect [output_net $tap] }
    incr index
}

# The resizer clones every clock inverter next to each of its loads unless it is
# dont_touch, and the repair steps would resize them, so each one is fixed once connected.
# global_connect skips dont_touch cells (ODB-0383), so the supplies are joined first.
global_connect
foreach inst $::clock_tree_cells { $inst setDoNotTouch 1 }


# OTHER CLOCKS
# The link and fabric clocks get the stock tree, which balances their gated branches.
# core_clk stops at its root inverter here, and the flow's own call builds it below the
# taps.
set tree_args [expr {[info exists ::env(CTS_ARGS)] && $::env(CTS_ARGS) ne "" ? $::env(CTS_ARGS) : "-sink_clustering_enable -repair_clock_nets"}]
set_cts_config -skip_nets core_clk
clock_tree_synthesis {*}$tree_args
reset_cts_config

puts "core_clk: root, [dict size $hubs] hubs, [dict size $ribs] ribs, [llength $tap_nets] register taps, [dict size $macro_members] SRAM taps, [llength $gate_groups] gate taps, [llength $clock_gates] clock gates ($clones of them clones) with $leaves leaf buffers"
# A second run of the tree builder in one session crashed while placing dummy loads, so
# the core taps go without them. The taps hold at most 200 registers, so sink clustering
# would reach only the gated trees of the gearboxes and the csr snapshot (474 and 444
# registers). On run N2 their cluster buffers hung on branch buffers of 10 to 20 loads,
# which took 0.55 to 0.71 ns, so the core trees are built without clustering.
set core_args [lsearch -all -inline -not -exact $tree_args -sink_clustering_enable]
set ::env(CTS_ARGS) [concat $core_args [list -dont_use_dummy_load -clk_nets [join $tap_nets " "]]]
