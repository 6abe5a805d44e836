proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }

# CORE
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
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
set site [[lindex [$block getRows] 0] getSite]
set row_height [um [$site getHeight]]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# MACROS
# Each port's pool is one column: u_line_buffer_<p>.u_ram_<m>.u_sram
set sram_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^u_line_buffer_(\d)\.u_ram_(\d)\.u_sram$} [$inst getName] -> port ram]} {
        utl::error FLW 901 "Macro [$inst getName] is not a line buffer SRAM."
    }
    set sram($port,$ram) $inst
    incr sram_count
}
if {$sram_count != 8} {
    utl::error FLW 902 "Expected 8 line buffer SRAMs, found $sram_count."
}
set macro_master [$sram(0,0) getMaster]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]

# STRIPS
# The west strip holds the four link fronts and the units that write port 0's pool, the
# spine those that write port 1's pool and read port 0's, the east strip port 1's
# scheduler. A pool's own logic sits on both sides of its column. Flat synthesis names
# only the registers, so each strip's share of the registers' area sizes it, and it takes
# the same share of the unnamed logic.
set strip_units {
    u_ingress_*      {west 1.0}
    u_deskew_*       {west 1.0}
    u_depacketizer_0 {west 1.0}
    u_depacketizer_1 {west 1.0}
    u_gearbox_0      {west 1.0}
    u_gearbox_1      {west 1.0}
    u_line_buffer_0  {west 0.5 spine 0.5}
    u_line_buffer_1  {spine 0.5 east 0.5}
    u_scheduler_1    {east 1.0}
}
array set strip_area {west 0.0 spine 0.0 east 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$inst getName]
    if {[string first . $name] < 0} continue
    set unit [lindex [split $name .] 0]
    set shares {spine 1.0}
    dict for {pattern unit_shares} $strip_units {
        if {[string match $pattern $unit]} { set shares $unit_shares }
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    dict for {strip share} $shares {
        set strip_area($strip) [expr {$strip_area($strip) + $share * $area}]
    }
}
set total_area [expr {$strip_area(west) + $strip_area(spine) + $strip_area(east)}]
set column_width [expr {$macro_width + 2 * $halo_x}]
set free_width [expr {$core_width - 2 * $column_width}]

# A strip is never narrower than 150 um, to leave room for pins, regions and buffers
set minimum_strip 150.0
foreach strip {west spine east} {
    set strip_width($strip) [expr {max($minimum_strip, $free_width * $strip_area($strip) / $total_area)}]
}
set scale [expr {$free_width / ($strip_width(west) + $strip_width(spine) + $strip_width(east))}]
foreach strip {west spine east} {
    set strip_width($strip) [expr {$strip_width($strip) * $scale}]
}

# Columns sit on the met4 pitch, which is also a multiple of the site width
set pitch_x [expr {2 * [um [$site getWidth]]}]
set column_x(0) [expr {$core_lx + $strip_width(west) + $halo_x}]
set column_x(1) [expr {$column_x(0) + $macro_width + $halo_x + $strip_width(spine) + $halo_x}]
foreach port {0 1} {
    set column_x($port) [expr {round($column_x($port) / $pitch_x) * $pitch_x}]
}
set spine_center [expr {($column_x(0) + $macro_width + $column_x(1)) / 2}]
puts [format "Strips: west %.0f um, spine %.0f um, east %.0f um (register area %.0f, %.0f, %.0f um2)" \
    $strip_width(west) $strip_width(spine) $strip_width(east) \
    $strip_area(west) $strip_area(spine) $strip_area(east)]

# COLUMNS
# From the south: u_ram_3 R0, u_ram_2 MX, u_ram_1 R0, u_ram_0 MX. Each pair of a row faces
# its read edges (dout1) into one channel, and neighbouring rows face their write edges
# into the next, which gives five channels. Row 0 (link 2p's) is at the north, nearer link 0.
# Inner channels carry two macros' pins and outer ones one, so their heights go 3 to 2.
set column_rams {3 2 1 0}
set column_orients {R0 MX R0 MX}
set channel_weights {2 3 3 3 2}
set channel_total [expr {$core_height - 4 * $macro_height}]
if {$channel_total < 5 * 2 * ($halo_y + $row_height)} {
    utl::error FLW 903 [format "Core height %.1f um leaves %.1f um for the channels." $core_height $channel_total]
}
set channel_unit [expr {$channel_total / 13.0}]

# A macro top edge 0.8 um above a multiple of 6.9 um routed clean on sky130. place_macro
# also moves each macro onto the routing grid (met3 tracks for its side pins, met4 for its
# top and bottom pins), so the edge is then stepped by whole met3 pitches to the nearest
# such height, within half a pitch.
set edge_pitch 6.9
set edge_offset 0.8
set met3_pitch [um [[$tech findLayer met3] getPitchY]]
proc nearest_edge {top pitch offset} {
    return [expr {round(($top - $offset) / $pitch) * $pitch + $offset}]
}
set macro_top_edges {}
set macro_bottoms {}
set y $core_ly
foreach position {0 1 2 3} ram $column_rams orient $column_orients {
    set y [expr {$y + [lindex $channel_weights $position] * $channel_unit + $macro_height}]
    set bottom [expr {[nearest_edge $y $edge_pitch $edge_offset] - $macro_height}]
    foreach port {0 1} {
        set inst $sram($port,$ram)
        place_macro -macro_name [$inst getName] -location [list $column_x($port) $bottom] -orientation $orient
        set box [$inst getBBox]
        set top [um [$box yMax]]
        set steps [expr {round(([nearest_edge $top $edge_pitch $edge_offset] - $top) / $met3_pitch)}]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + $steps * [dbu $met3_pitch]}]
        $inst setPlacementStatus LOCKED
    }
    set box [$sram(0,$ram) getBBox]
    lappend macro_bottoms [um [$box yMin]]
    lappend macro_top_edges [um [$box yMax]]
    set y [um [$box yMax]]
}
puts "Macro bottom edges: $macro_bottoms um; columns at x = $column_x(0), $column_x(1) um"

# CHANNEL KEEP-OUTS
# Soft blockages keep global placement out of the channels, whose mouths otherwise
# overflow in global routing. In a write channel a band of rows along each pin edge stays
# open for the write drivers, as far east as the write pins reach (296 um from the macro's
# west edge). Open to the east mouth, the bands drew depacketizer and scheduler logic
# into the channels (run L). A read channel is closed whole: its capture registers are
# fenced at its east mouth, and logic left in its pin bands (the next-block table of
# port 0, run F) drew nets across the macros. Halos around the macros are cut from the
# rows when the taps go in.
set pin_band [expr {3 * $row_height}]
set write_band_length 340.0
set channel_edges [concat $core_ly $macro_top_edges]
set channel_tops [concat $macro_bottoms $core_uy]
foreach port {0 1} {
    set x1 [expr {$column_x($port) - $halo_x}]
    set x2 [expr {$column_x($port) + $macro_width + $halo_x}]
    foreach lower $channel_edges upper $channel_tops position {0 1 2 3 4} {
        set band [expr {$position in {1 3} ? 0.0 : $halo_y + $pin_band}]
        set y1 [expr {$position == 0 ? $lower : $lower + $band}]
        set y2 [expr {$position == 4 ? $upper : $upper - $band}]
        if {$y2 - $y1 < $row_height} continue
        set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
        $blockage setSoft
        if {$band > 0.0} {
            set blockage [odb::dbBlockage_create $block [dbu [expr {$x1 + $write_band_length}]] [dbu $lower] [dbu $x2] [dbu $upper]]
            $blockage setSoft
        }
    }
}

# PINS
# West: links 0 (north) to 3 (south). East: port 0 in the north half, core_clk and its
# reset in the middle, port 1 in the south half. South: AHB-Lite under the spine, where
# the csr sits. North: test controls in the middle, scan inputs to the west and scan
# outputs to the east, so that chains run west to east.
proc track_grid {layer_name axis} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set coordinates [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    return [list [lindex $coordinates 0] [expr {[lindex $coordinates 1] - [lindex $coordinates 0]}]]
}

# Places pins in order (north to south, or west to east) centred on one coordinate of an edge
proc place_pin_group {edge pins center tracks} {
    set die [[ord::get_db_block] getDieArea]
    set die_ux [um [$die xMax]]
    set die_uy [um [$die yMax]]
    set layer [expr {$edge in {west east} ? "met3" : "met2"}]
    set axis [expr {$edge in {west east} ? "y" : "x"}]
    lassign [track_grid $layer $axis] origin step
    set pitch [expr {$tracks * $step}]
    set width [um [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
    set direction [expr {$edge in {west east} ? -1 : 1}]
    set start [expr {[dbu $center] - $direction * $pitch * ([llength $pins] - 1) / 2}]
    set index 0
    foreach pin $pins {
        set position [expr {$start + $direction * $index * $pitch}]
        set position [um [expr {$origin + round(double($position - $origin) / $step) * $step}]]
        switch $edge {
            west  { set location [list 0 $position]; set size [list 1.0 $width] }
            east  { set location [list $die_ux $position]; set size [list 1.0 $width] }
            south { set location [list $position 0]; set size [list $width 1.0] }
            north { set location [list $position $die_uy]; set size [list $width 1.0] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} { lappend bits "$name\[$bit\]" }
    return $bits
}

set pin_tracks 8
set link_slot [expr {$core_height / 4}]
foreach k {0 1 2 3} {
    set data [bus link${k}_data 32]
    set pins [concat [lrange $data 0 15] link${k}_clk link${k}_rst_n [bus link${k}_type 2] [lrange $data 16 end]]
    set link_center($k) [expr {$core_uy - ($k + 0.5) * $link_slot}]
    place_pin_group west $pins $link_center($k) $pin_tracks
}

foreach port {0 1} {
    set pins [concat ppi${port}_request ppi${port}_ready [bus ppi${port}_data 64]]
    set center [expr {$core_ly + (0.75 - 0.5 * $port) * $core_height}]
    place_pin_group east $pins $center $pin_tracks
}
place_pin_group east {core_clk core_rst_n} [expr {$core_ly + 0.5 * $core_height}] $pin_tracks

set ahb_pins [concat ahb_hclk ahb_hresetn ahb_hsel [bus ahb_htrans 2] ahb_hwrite [bus ahb_hsize 3] \
    ahb_hready [bus ahb_haddr 12] [bus ahb_hwdata 32] ahb_hreadyout ahb_hresp [bus ahb_hrdata 32] irq]
place_pin_group south $ahb_pins $spine_center $pin_tracks

set chain_count 0
foreach term [[ord::get_db_block] getBTerms] {
    if {[string match {scan_in\[*\]} [$term getName]]} { incr chain_count }
}
set die_center [expr {$die_ux / 2}]
set scan_pitch [expr {($die_center - $core_lx) / ($chain_count + 1)}]
place_pin_group north {test_mode scan_en} $die_center $pin_tracks
for {set chain 0} {$chain < $chain_count} {incr chain} {
    place_pin_group north "scan_in\[$chain\]" [expr {$core_lx + ($chain + 0.5) * $scan_pitch}] 1
    place_pin_group north "scan_out\[$chain\]" [expr {$die_center + ($chain + 1.5) * $scan_pitch}] 1
}

# SCAN
source [file join [file dirname [info script]] scan_replace.tcl]
