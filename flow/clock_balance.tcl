# CORE_CLK BALANCE
# The tree builder balances each tap's tree on its own, so the taps and the gated trees
# end at different depths. Each early branch gets delay cells at its head, after the
# register tap or ahead of the clock gate, until its latest sink is within the tolerance
# of the latest branch before padding. SRAM clock pins are branches of their own.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A tap drives its whole tree top, so its delay cell has the tap's strength. A gate's
# or a macro pin's cell drives only that pin, and an SRAM clock pin is a heavy load. A
# cell that carries its branch past the target is swapped for the next stronger one,
# which is quicker into the same load, and removed if the strongest still does.
# insert_buffer numbers both names alike, so the cells and their nets get different
# stems, or the written netlist declares one name twice.
set delay_cells {
    tap   {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
    gate  {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
    macro {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
}
set balance_tolerance [expr {[info exists ::env(CLOCK_BALANCE_TOLERANCE)] ? $::env(CLOCK_BALANCE_TOLERANCE) : 0.1}]
set overshoot 0.05

proc net_driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { return $other }
    }
    return ""
}

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Branch heads are the register taps, the clock gates on core_clk and the SRAM clock
# pins. A branch is named by the pin in front of which its delay goes.
proc branch_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set arrival [get_property $pin arrival_max_rise]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            dict set arrivals [list macro $iterm] $arrival
            continue
        }
        set head ""
        while {$head eq ""} {
            set driver [net_driver $iterm]
            if {$driver eq ""} break
            set inst [$driver getInst]
            if {[string match *dlclkp* [[$inst getMaster] getName]]} {
                set head [list gate [$inst findITerm CLK]]
            } elseif {[string match core_clk_tap_*_registers [$inst getName]]} {
                set head [list tap $driver]
            } else {
                foreach other [$inst getITerms] {
                    if {[$other isInputSignal]} { set iterm $other }
                }
            }
        }
        if {$head eq ""} continue
        if {![dict exists $arrivals $head] || $arrival > [dict get $arrivals $head]} {
            dict set arrivals $head $arrival
        }
    }
    return $arrivals
}

# An SRAM's read data is captured by the registers at its dout1 pins, so neither of
# its clock pins is padded past the earliest of them. Placement repair buffers the read
# outputs, so the registers are found through buffers. Reading the direct loads only,
# the padding found none and set the SRAM pins of run Q up to 0.23 ns after them.
proc capture_clock_pins {net depth} {
    set pins {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
        if {$depth < 4 && [llength $cell] && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pins {*}[capture_clock_pins [$output getNet] [expr {$depth + 1}]]
                }
            }
            continue
        }
        set clock_pin [get_pins -quiet [$inst getName]/CLK]
        if {[llength $clock_pin]} { lappend pins $clock_pin }
    }
    return $pins
}

proc capture_limits {} {
    set limits {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set earliest ""
        foreach iterm [$inst getITerms] {
            if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            foreach clock_pin [capture_clock_pins [$iterm getNet] 0] {
                set arrival [get_property $clock_pin arrival_max_rise]
                if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
            }
        }
        if {$earliest ne ""} { dict set limits [$inst getName] $earliest }
    }
    return $limits
}

proc branch_target {head target limits} {
    lassign $head kind iterm
    if {$kind ne "macro"} { return $target }
    set name [[$iterm getInst] getName]
    if {[dict exists $limits $name]} { return [expr {min($target, [dict get $limits $name] - 0.05)}] }
    return $target
}

# Whether a tree pin leads to registers
proc feeds_registers {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { return 0 }
    set output [$inst findITerm X]
    if {$output eq "NULL"} { set output [$inst findITerm Y] }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { return 1 }
    foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && [feeds_registers $load]} { return 1 }
    }
    return 0
}

proc insert_delay {head master} {
    lassign $head kind iterm
    set inst [$iterm getInst]
    set location [$inst getLocation]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {double([lindex $location 0]) / $dbu}]
    set y [expr {double([lindex $location 1]) / $dbu}]
    if {$kind eq "tap"} {
        # after the tap, ahead of its register trees
        set net [$iterm getNet]
        set loads {}
        foreach other [$net getITerms] {
            if {[$other isInputSignal] && [feeds_registers $other]} { lappend loads [sta_pin $other] }
        }
        insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins $loads \
            -location [list $x $y] -buffer_name core_clk_delay -net_name core_clk_delayed
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isInputSignal] && [string match core_clk_delay* [[$other getInst] getName]]} { return [$other getInst] }
        }
    } else {
        if {$kind eq "macro"} {
            # beside the pin, outside the macro's halo
            set pin_box [$iterm getBBox]
            set box [$inst getBBox]
            set pin_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
            set pin_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
            set sides [list \
                [list [expr {$pin_x - [$box xMin] / double($dbu)}] [expr {[$box xMin] / double($dbu) - 15}] $pin_y] \
                [list [expr {[$box xMax] / double($dbu) - $pin_x}] [expr {[$box xMax] / double($dbu) + 15}] $pin_y] \
                [list [expr {$pin_y - [$box yMin] / double($dbu)}] $pin_x [expr {[$box yMin] / double($dbu) - 15}]] \
                [list [expr {[$box yMax] / double($dbu) - $pin_y}] $pin_x [expr {[$box yMax] / double($dbu) + 15}]]]
            lassign [lindex [lsort -real -index 0 $sides] 0] distance x y
        }
        insert_buffer -buffer_cell $master -load_pins [sta_pin $iterm] \
            -location [list $x $y] -buffer_name core_clk_delay -net_name core_clk_delayed
        return [[net_driver $iterm] getInst]
    }
}

# A delay cell that carries its branch past the target becomes the next stronger cell
# of its list, or goes if it is the strongest
proc trim_delay {inst masters} {
    set size [lsearch -exact $masters [[$inst getMaster] getName]]
    if {$size >= 0 && $size + 1 < [llength $masters]} {
        replace_cell [$inst getName] [lindex $masters [expr {$size + 1}]]
        return swapped
    }
    remove_buffers [$inst getName]
    return removed
}

# One delay cell for every early branch in each round, measured again after each round,
# since a cell's delay depends on the wire it is put in front of
set arrivals [branch_arrivals]
set target ""
dict for {head arrival} $arrivals {
    if {[lindex $head 0] ne "macro" && ($target eq "" || $arrival > $target)} { set target $arrival }
}
dict for {head arrival} $arrivals {
    if {$arrival == $target} { puts [format "core_clk balance: latest branch before padding at %s, %.3f ns" [[[lindex $head 1] getInst] getName] $arrival] }
}

set done {}
for {set round 1} {$round <= 15} {incr round} {
    set limits [capture_limits]
    set added {}
    dict for {head arrival} $arrivals {
        if {[dict exists $done $head]} continue
        if {[branch_target $head $target $limits] - $arrival <= $balance_tolerance + 0.1} continue
        dict set added $head [insert_delay $head [lindex [dict get $delay_cells [lindex $head 0]] 0]]
    }
    estimate_parasitics -placement
    set arrivals [branch_arrivals]

    # Overshoot: stronger cells first, then removal
    set swapped 0
    set removed 0
    for {set pass 1} {$pass <= 3} {incr pass} {
        set changed 0
        dict for {head inst} $added {
            if {$inst eq "" || ![dict exists $arrivals $head]} continue
            if {[dict get $arrivals $head] <= [branch_target $head $target $limits] + $overshoot} continue
            if {[trim_delay $inst [dict get $delay_cells [lindex $head 0]]] eq "swapped"} {
                incr swapped
            } else {
                dict set added $head ""
                dict set done $head 1
                incr removed
            }
            set changed 1
        }
        if {!$changed} break
        estimate_parasitics -placement
        set arrivals [branch_arrivals]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    puts [format "core_clk balance round %d: target %.3f ns, latest %.3f ns, %d delay cells added, %d swapped, %d removed" \
        $round $target $latest [dict size $added] $swapped $removed]
    if {![dict size $added]} break
}

# LEGALIZED CHECK
# Delay cells are put in at their branch head and stand on one another until
# legalization moves them apart, after which a chain of small cells ends later than
# measured (0.23 ns on run L). Once legal, a branch past the target gets the delay
# cell next to its head swapped for a stronger one, or removed.
proc head_delay {head} {
    lassign $head kind iterm
    if {$kind eq "tap"} {
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isInputSignal] && [string match core_clk_delay* [[$other getInst] getName]]} { return [$other getInst] }
        }
        return ""
    }
    set driver [net_driver $iterm]
    if {$driver ne "" && [string match core_clk_delay* [[$driver getInst] getName]]} { return [$driver getInst] }
    return ""
}

detailed_placement
estimate_parasitics -placement
for {set pass 1} {$pass <= 4} {incr pass} {
    set arrivals [branch_arrivals]
    set limits [capture_limits]
    set swapped 0
    set removed 0
    dict for {head arrival} $arrivals {
        if {$arrival <= [branch_target $head $target $limits] + $overshoot} continue
        set inst [head_delay $head]
        if {$inst eq ""} continue
        if {[trim_delay $inst [dict get $delay_cells [lindex $head 0]]] eq "swapped"} {
            incr swapped
        } else {
            incr removed
        }
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    puts [format "core_clk balance after legalization, pass %d: latest %.3f ns, %d swapped, %d removed" $pass $latest $swapped $removed]
    if {!$swapped && !$removed} break
    detailed_placement
    estimate_parasitics -placement
}

source [file join [file dirname [info script]] post_cts.tcl]
