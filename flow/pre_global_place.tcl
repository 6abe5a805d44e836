source [file join [file dirname [info script]] read_capture.tcl]

# READ CAPTURE REGISTERS
# Each read channel's capture registers are held at its east mouth while the placer runs,
# so that the read multiplexers and their fan-out land east of the column. Left free,
# the placer put the multiplexers in the middle channel, between the two rows' registers,
# and their nets crossed the macros. After global placement they are fenced there.
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set row_height [um [$site getHeight]]

# Spreads registers over a box, row by row in columns, and holds them there
proc hold_in_box {registers x1 y1 x2 y2 row_height} {
    set rows [expr {int(($y2 - $y1) / $row_height)}]
    set columns [expr {int(ceil(double([llength $registers]) / $rows))}]
    set step_x [expr {($x2 - $x1) / $columns}]
    set index 0
    foreach register $registers {
        set x [expr {$x1 + ($index / $rows) * $step_x}]
        set y [expr {$y1 + ($index % $rows) * $row_height}]
        $register setLocation [dbu $x] [dbu $y]
        $register setPlacementStatus FIRM
        incr index
    }
}

# Cell area of a list of instances, um2
proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

# West and east edges of a port's macro column, um
proc column_edges {port} {
    set edges {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match u_line_buffer_${port}.u_ram_*.u_sram [$inst getName]]} {
            lappend edges [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]
        }
    }
    return [list [tcl::mathfunc::min {*}$edges] [tcl::mathfunc::max {*}$edges]]
}

dict for {name capture} [read_capture_sets] {
    lassign [dict get $capture box] x1 y1 x2 y2
    set registers [dict get $capture members]
    hold_in_box $registers $x1 $y1 $x2 $y2 $row_height
    puts [format "Read capture %s: %d registers held at x %.1f to %.1f, y %.1f to %.1f um" \
        $name [llength $registers] $x1 $x2 $y1 $y2]
}

# LINE BUFFER ALLOCATION
# The free list, the writers' block state and the grant form one loop with the two
# writers each cycle, while the scheduler returns a block only now and then. Left free,
# the placer put the free list on the read side of the column, and the grant path crossed
# the column four times (-1.3 ns after the tree). These registers are held beside the
# column's write side at mid height during global placement.
set allocation_patterns {
    free_q* partial_q* candidate_q* candidate_valid_q* current_block_q* first_block_q*
    descriptor_in* has_block_q* dropping_q* occupancy_q* link_pending_q* link_from_q*
    link_to_q* stage_write_q* stage_source_q* u_writer_*.read_pointer_q* u_writer_*.queue_count_q*
    u_writer_*.word_count_q* u_writer_*.word_entry_q* u_writer_*.count_entry_q*
    u_writer_*.operation_q* u_writer_*.word_q* u_writer_*.identifier_q*
}
set core [$block getCoreArea]
set core_middle [expr {([um [$core yMin]] + [um [$core yMax]]) / 2}]
set density 0.5
foreach port {0 1} {
    set registers {}
    foreach inst [$block getInsts] {
        if {![string match u_line_buffer_${port}.* [$inst getName]]} continue
        set local [string range [$inst getName] [string length u_line_buffer_${port}.] end]
        foreach pattern $allocation_patterns {
            if {[string match $pattern $local]} {
                lappend registers $inst
                break
            }
        }
    }
    if {[llength $registers] < 200} {
        utl::error FLW 988 "Found [llength $registers] allocation registers in u_line_buffer_${port}."
    }

    set side [expr {sqrt([cell_area $registers] / $density)}]
    set x2 [expr {[lindex [column_edges $port] 0] - 40.0}]
    set x1 [expr {$x2 - $side}]
    set y1 [expr {$core_middle - $side / 2}]
    hold_in_box $registers $x1 $y1 $x2 [expr {$y1 + $side}] $row_height
    puts [format "Allocation u_line_buffer_%d: %d registers held at x %.1f to %.1f, y %.1f to %.1f um" \
        $port [llength $registers] $x1 $x2 $y1 [expr {$y1 + $side}]]
}

# LINK 2 AND 3 DEPACKETIZERS
# Links 2 and 3 enter on the west edge but are parsed in the spine, so that only their
# registered FIFO words cross column 0. Left free, the placer split their CRC logic
# across the column (run C, and again on run V's netlist). The check stage, which takes
# the link's words, is held in the west part of the spine during global placement: link
# 2 at the height of the middle (write) channel, link 3 at the south edge, so that each
# link's words cross in a channel that carries no read data. The later stages follow by
# their own nets. Holding every register of the unit, in name order, stacked each bus
# and queue entry over the full height of the box, and on run V their vertical nets
# overflowed a band across the spine.
set spine_density 0.35
foreach {unit height} [list u_depacketizer_2 $core_middle u_depacketizer_3 [um [$core yMin]]] {
    set registers {}
    foreach inst [$block getInsts] {
        if {[string match ${unit}.check_* [$inst getName]] && [string match sky130_fd_sc_hd__*df* [[$inst getMaster] getName]]} {
            lappend registers $inst
        }
    }
    if {[llength $registers] < 32} {
        utl::error FLW 962 "Found [llength $registers] check stage registers in $unit, fewer than one word."
    }
    set side [expr {sqrt([cell_area $registers] / $spine_density)}]
    set x1 [expr {[lindex [column_edges 0] 1] + 50.0}]
    set y1 [expr {max([um [$core yMin]] + 10.0, $height - $side / 2)}]
    hold_in_box $registers $x1 $y1 [expr {$x1 + $side}] [expr {$y1 + $side}] $row_height
    puts [format "Spine %s: %d registers held at x %.1f to %.1f, y %.1f to %.1f um" \
        $unit [llength $registers] $x1 [expr {$x1 + $side}] $y1 [expr {$y1 + $side}]]
}
