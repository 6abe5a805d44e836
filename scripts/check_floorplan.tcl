proc um {dbu} { return [ord::dbu_to_microns $dbu] }

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# Reads 'export NAME = value' from the flow configuration
proc flow_setting {name} {
    set file [open [env_or CHECK_CONFIG flow/config.mk]]
    set text [read $file]
    close $file
    if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(.*?)\\s*$" $text -> value]} {
        report_item FAIL settings "$name is not set in the flow configuration"
        return ""
    }
    return $value
}

set failures 0
proc report_item {verdict item detail} {
    if {$verdict eq "FAIL"} { incr ::failures }
    puts [format "%-4s %-18s %s" $verdict $item $detail]
}

proc check {condition item detail} {
    report_item [expr {$condition ? "PASS" : "FAIL"}] $item $detail
}

# Sinks of a net and the scan outputs it reaches, seen through buffers and delay cells
# that repair may have inserted
proc loads_through_buffers {net} {
    set pins {}
    set ports {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach term [$net getBTerms] {
            if {[string match scan_out* [$term getName]]} { lappend ports [$term getName] }
        }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {[regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                lappend pins $pin
            }
        }
    }
    return [list $pins $ports]
}

# DATABASE
set database [env_or CHECK_DB build/flow/results/sky130hd/csitx/base/3_place.odb]
if {[catch {read_db $database} message]} {
    report_item FAIL database "cannot read $database: $message"
    exit 1
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set die [$block getDieArea]
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]
report_item INFO database "$database, core $core_width x $core_height um"

# UTILIZATION
# The core was sized from the netlist of RTL freeze and is kept since, so the freeze
# netlist's cells and the macros must fill it to 48%. The current netlist, scan, taps and
# repair are reported only. The figures are shared with the utilization check.
source [file join [file dirname [info script]] area.tcl]
set utilization_tolerance 0.005
if {[catch {sized_utilization $block} sized]} {
    report_item FAIL utilization $sized
    exit 1
}
set target [dict get $sized target]
set frozen [dict get $sized frozen]
check [expr {abs($target - 0.48) < 1e-6 && abs($frozen - $target) <= $utilization_tolerance}] utilization \
    [format "%.2f%% at RTL freeze against 48%% +/- %.1f points" [expr {100 * $frozen}] [expr {100 * $utilization_tolerance}]]
report_item INFO utilization [format "%.2f%% at floorplan with the current netlist" [expr {100 * [dict get $sized utilization]}]]
report_item INFO utilization [format "%.2f%% placed (scan, taps and repair included)" \
    [expr {100 * [dict get [current_utilization $block] utilization]}]]

# ASPECT
set aspect [expr {$core_width / $core_height}]
check [expr {abs($aspect - 1.5) <= 0.01}] aspect [format "core %.3f:1, long side east-west" $aspect]

# MACROS
lassign [flow_setting MACRO_PLACE_HALO] halo_x halo_y
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set orientations {}
set column_errors {}
foreach inst $macros {
    set orient [$inst getOrient]
    set box [$inst getBBox]
    if {$orient ni {R0 MX}} { lappend orientations "[$inst getName] $orient" }
    if {![regexp {^u_line_buffer_(\d)\.u_ram_(\d)\.u_sram$} [$inst getName] -> port ram]} {
        lappend column_errors "[$inst getName] is no line buffer SRAM"
        continue
    }
    set column_x($port,$ram) [um [$box xMin]]
    set position($port,$ram) [um [$box yMin]]
    set orient_of($port,$ram) $orient
    set top [um [$box yMax]]
    # Top edge 0.8 um above a multiple of 6.9 um, within half a met3 pitch of the routing grid
    set offset [expr {fmod($top - 0.8, 6.9)}]
    if {min($offset, 6.9 - $offset) > 0.35} { lappend column_errors "[$inst getName] top edge $top um off the 6.9 um grid" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend column_errors "[$inst getName] not fixed" }
}
check [expr {[llength $macros] == 8 && ![llength $orientations]}] macro_orient \
    "[llength $macros] macros, [expr {[llength $orientations] ? "not R0 or MX: $orientations" : "all R0 or MX"}]"

# Columns: one per port, port 0 to the west, rams 3, 2, 1, 0 from the south alternating R0 and MX
foreach port {0 1} {
    if {[llength [array names column_x $port,*]] != 4} {
        lappend column_errors "port $port has [llength [array names column_x $port,*]] macros"
        continue
    }
    foreach ram {0 1 2} {
        if {abs($column_x($port,$ram) - $column_x($port,3)) > 0.001} { lappend column_errors "port $port not one column" }
    }
    foreach ram {3 2 1 0} expected {R0 MX R0 MX} below {{} 3 2 1} {
        if {$orient_of($port,$ram) ne $expected} { lappend column_errors "u_ram_$ram of port $port is $orient_of($port,$ram)" }
        if {$below ne "" && $position($port,$ram) <= $position($port,$below)} { lappend column_errors "port $port out of order" }
    }
}
if {[info exists column_x(0,0)] && [info exists column_x(1,0)] && $column_x(0,0) >= $column_x(1,0)} {
    lappend column_errors "port 0 column is not west of port 1"
}
check [expr {![llength $column_errors]}] macro_columns \
    [expr {[llength $column_errors] ? [join [lsort -unique $column_errors] "; "] : "two columns, ports 0 and 1 west to east, R0/MX alternating, top edges 0.8 um above the 6.9 um grid"}]

# KEEP-OUTS
# Halos: no row within the halo of a macro
set halo_rows 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[um [$row_box xMax]] > [um [$box xMin]] - $halo_x + 0.001 && [um [$row_box xMin]] < [um [$box xMax]] + $halo_x - 0.001 &&
            [um [$row_box yMax]] > [um [$box yMin]] - $halo_y + 0.001 && [um [$row_box yMin]] < [um [$box yMax]] + $halo_y - 0.001} {
            incr halo_rows
        }
    }
}
check [expr {$halo_rows == 0}] halos "$halo_rows rows inside the $halo_x x $halo_y um macro halos"

# Channels: a soft blockage in each of the five channels of both columns
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft }
}
check [expr {$soft >= 10}] channel_blockages "$soft soft placement blockages, 10 expected in the column channels"

# Short rows get no tap
set short_rows 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[um [$row_box xMax]] - [um [$row_box xMin]] < 14.0} { incr short_rows }
}
check [expr {$short_rows == 0}] short_rows "$short_rows rows shorter than 14 um"

# Gray pointer regions: one per link, every member placed inside
set region_errors {}
foreach k {0 1 2 3} {
    set region [$block findRegion gray_link$k]
    if {$region eq "NULL"} { lappend region_errors "gray_link$k missing"; continue }
    set box [lindex [$region getBoundaries] 0]
    set members 0
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            incr members
            set inst_box [$inst getBBox]
            if {[$inst getPlacementStatus] eq "NONE" || [$inst_box xMin] < [$box xMin] || [$inst_box xMax] > [$box xMax] ||
                [$inst_box yMin] < [$box yMin] || [$inst_box yMax] > [$box yMax]} {
                lappend region_errors "[$inst getName] outside gray_link$k"
            }
        }
    }
    if {$members == 0} { lappend region_errors "gray_link$k empty" }
    set region_y($k) [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
}
check [expr {![llength $region_errors]}] gray_regions \
    [expr {[llength $region_errors] ? [join [lrange $region_errors 0 4] "; "] : "four regions, every pointer and synchronizer register inside"}]

# Read capture: each dout1 pin drives one register, in the rows of the channel that the
# pin faces and within 100 um of the column's east edge
set capture_errors {}
set captured 0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach macro $macros {
    set box [$macro getBBox]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$macro getITerms] {
        if {![string match dout1* [[$iterm getMTerm] getName]]} continue
        set pin "[$macro getName]/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        set registers {}
        if {$net ne "NULL"} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [string match sky130_fd_sc_hd__*df* [[[$load getInst] getMaster] getName]]} {
                    lappend registers [$load getInst]
                }
            }
        }
        if {[llength $registers] != 1} { lappend capture_errors "$pin drives [llength $registers] registers"; continue }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set facing_up [expr {$pin_y > $center_y}]
        set low [expr {$facing_up ? [$box yMax] : [$core yMin]}]
        set high [expr {$facing_up ? [$core yMax] : [$box yMin]}]
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other eq $macro || [$other_box xMin] != [$box xMin]} continue
            if {$facing_up && [$other_box yMin] >= [$box yMax] && [$other_box yMin] < $high} { set high [$other_box yMin] }
            if {!$facing_up && [$other_box yMax] <= [$box yMin] && [$other_box yMax] > $low} { set low [$other_box yMax] }
        }
        set register_box [[lindex $registers 0] getBBox]
        if {[$register_box yMin] < $low || [$register_box yMax] > $high ||
            abs([um [$register_box xMin]] - [um [$box xMax]]) > 100.0} {
            lappend capture_errors "[[lindex $registers 0] getName] at ([format %.0f [um [$register_box xMin]]], [format %.0f [um [$register_box yMin]]]) is not at the east mouth of the channel of $pin"
        }
        incr captured
    }
}
check [expr {$captured == 256 && ![llength $capture_errors]}] read_capture \
    [expr {[llength $capture_errors] ? "[llength $capture_errors] misplaced: [join [lrange $capture_errors 0 2] {; }]" : "$captured capture registers, each at the east mouth of its read channel"}]

# PINS
proc pin_place {name} {
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL"} { return "" }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
                [[$box getTechLayer] getName]]
        }
    }
    return ""
}

proc edge_of {x y} {
    global die_ux die_uy
    if {$x < 1.0} { return west }
    if {$x > $die_ux - 1.0} { return east }
    if {$y < 1.0} { return south }
    if {$y > $die_uy - 1.0} { return north }
    return inside
}

set pin_errors {}
set pin_count 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    incr pin_count
    set place [pin_place $name]
    if {$place eq ""} { lappend pin_errors "$name unplaced"; continue }
    lassign $place x y layer
    switch -glob $name {
        link*        { set expected west }
        ppi*         { set expected east }
        core_*       { set expected east }
        ahb_*        { set expected south }
        irq          { set expected south }
        test_mode    { set expected north }
        scan_*       { set expected north }
        default      { set expected unknown }
    }
    set edge [edge_of $x $y]
    if {$edge ne $expected} { lappend pin_errors "$name on $edge, not $expected"; continue }
    if {$layer ni {met2 met3 met4}} { lappend pin_errors "$name on $layer" }

    # Order along the edge
    if {[regexp {^link(\d)_} $name -> k]} {
        set slot_top [expr {$core_uy - $k * $core_height / 4}]
        if {$y > $slot_top || $y < $slot_top - $core_height / 4} { lappend pin_errors "$name outside link $k's quarter" }
    } elseif {[regexp {^ppi(\d)_} $name -> port]} {
        set middle [expr {($core_ly + $core_uy) / 2}]
        if {($port == 0 && $y < $middle) || ($port == 1 && $y > $middle)} { lappend pin_errors "$name in the wrong half" }
    } elseif {[string match core_* $name]} {
        if {abs($y - ($core_ly + $core_uy) / 2) > $core_height / 20} { lappend pin_errors "$name away from the middle" }
    }
}
check [expr {![llength $pin_errors]}] pin_sides \
    [expr {[llength $pin_errors] ? [join [lrange $pin_errors 0 5] "; "] : "$pin_count signal pins on their edges, links 0 to 3 north to south, ppi0 north and ppi1 south of core_clk"}]

# SCAN
set flops 0
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__(s?)e?df[a-z]+_\d$} $master -> scan]} {
        incr flops
        if {$scan eq "s"} { lappend scan_flops $inst } else { lappend plain [$inst getName] }
    }
}
set scan_net [[$block findBTerm scan_en] getNet]
set enabled 0
if {$scan_net ne "NULL"} {
    foreach pin [lindex [loads_through_buffers $scan_net] 0] {
        if {[[$pin getMTerm] getName] eq "SCE"} { incr enabled }
    }
}
check [expr {$flops > 0 && ![llength $plain] && $enabled == [llength $scan_flops]}] scan_flops \
    "$flops flops, [llength $plain] not scan flops, $enabled scan enables reached from scan_en"

# CHAINS
# Each chain is traced from scan_in[i] through buffers, SCD and Q to scan_out[i]. Hold
# repair may put buffers or delay cells into the chain, so they are looked through.

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] { return [$term getName] }
        set driver "NULL"
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq "NULL"} break
        if {[$driver findITerm GCLK] ne "NULL"} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv)_[0-9]+$} [[$driver getMaster] getName]]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

set chain_count 0
foreach term [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$term getName]]} { incr chain_count }
}
set chain_limit 500
set complete 0
set longest 0
set break_errors {}
set domain_errors {}
set end_errors {}
set length_errors {}
array set chain_of {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        lappend break_errors "scan_in\[$chain\] missing or unconnected"
        continue
    }
    set net [$term getNet]
    set length 0
    set last ""
    set clocks {}
    while {1} {
        lassign [loads_through_buffers $net] pins ports
        set next {}
        foreach pin $pins {
            if {[[$pin getMTerm] getName] eq "SCD"} { lappend next [$pin getInst] }
        }
        if {[llength $next] == 0 && [llength $ports]} {
            if {$ports eq [list "scan_out\[$chain\]"]} {
                incr complete
            } else {
                lappend break_errors "chain $chain ends at [join $ports {, }]"
            }
            break
        }
        if {[llength $next] != 1 || [llength $ports]} {
            set place [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]
            lappend break_errors "chain $chain has [llength $next] scan inputs and [llength $ports] scan outputs after $place"
            break
        }
        set flop [lindex $next 0]
        if {[info exists chain_of([$flop getName])]} {
            lappend break_errors "chain $chain meets chain $chain_of([$flop getName]) at [$flop getName]"
            break
        }
        set chain_of([$flop getName]) $chain
        incr length
        set last $flop
        dict incr clocks [clock_port [[$flop findITerm CLK] getNet]]
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend break_errors "chain $chain stops at [$flop getName], whose Q is open"
            break
        }
    }
    set longest [expr {max($longest, $length)}]
    if {$length > $chain_limit} { lappend length_errors "chain $chain has $length flops" }
    if {$length && ([dict size $clocks] != 1 || [dict exists $clocks ""])} {
        lappend domain_errors "chain $chain in [join [lmap clock [dict keys $clocks] { expr {$clock eq "" ? "an untraced clock" : $clock} }] {, }]"
    }
    if {$last ne "" && [regexp {(^|\.)stage1_q} [$last getName]]} {
        lappend end_errors "chain $chain ends on [$last getName]"
    }
}
set unchained [expr {[llength $scan_flops] - [array size chain_of]}]

check [expr {$complete == $chain_count && ![llength $break_errors]}] scan_chains \
    [expr {[llength $break_errors] ? "$complete of $chain_count chains complete: [join [lrange $break_errors 0 4] {; }]" : "$complete chains, each from scan_in\[i\] to scan_out\[i\]"}]
check [expr {$unchained == 0}] chain_coverage \
    "[array size chain_of] of [llength $scan_flops] scan flops on a chain, each on one"
if {$longest == 0} {
    report_item FAIL chain_length "no scan input reaches a flop"
} else {
    check [expr {![llength $length_errors]}] chain_length "longest chain $longest flops, limit $chain_limit"
    check [expr {![llength $domain_errors]}] chain_domains \
        [expr {[llength $domain_errors] ? [join [lrange $domain_errors 0 4] "; "] : "every chain in one clock domain"}]
    check [expr {![llength $end_errors]}] chain_ends \
        [expr {[llength $end_errors] ? [join [lrange $end_errors 0 4] "; "] : "no chain ends on a synchronizer's first stage"}]
}

# LAYERS
set min_layer [flow_setting MIN_ROUTING_LAYER]
set max_layer [flow_setting MAX_ROUTING_LAYER]
check [expr {$min_layer eq "met1" && $max_layer eq "met4"}] routing_layers "signals on $min_layer to $max_layer"

set grid_layers {}
set supply_pin_layers {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            # met2 and met3 carry only the landing pads of the via stacks
            if {![$box isVia] && max([$box getDX], [$box getDY]) > [ord::microns_to_dbu 5.0]} {
                dict incr grid_layers [[$box getTechLayer] getName]
            }
        }
    }
    set term [$block findBTerm $net_name]
    if {$term ne "NULL"} {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] { dict incr supply_pin_layers [[$box getTechLayer] getName] }
        }
    }
}
set layers [lsort [dict keys $grid_layers]]
check [expr {$layers eq {met1 met4 met5} && [dict keys $supply_pin_layers] eq {met5}}] grid_layers \
    "supply wires on [join $layers {, }], supply pins on [join [dict keys $supply_pin_layers] {, }]"

puts [expr {$failures ? "FLOORPLAN CHECK FAILED ($failures)" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
