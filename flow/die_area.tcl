# SYNTHESIZED AREA
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# CORE
# Cells and macros filled the core to the starting utilization, long side east-west, in
# the netlist of RTL freeze (bc63067, 566,079 um2 of cells), and that outline is kept: a
# later netlist only reports its utilization against it.
set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect $::env(FLOORPLAN_ASPECT)
set frozen_sites 6478
set frozen_rows 730
set frozen_cell_area 566079.0

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_width [expr {$frozen_sites * $site_width}]
set core_height [expr {$frozen_rows * $row_height}]

# DIE
# Twenty sites and four rows of margin hold the pins, and keep core and die on the site grid.
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# The floorplan check compares the placed design with these figures
odb::dbDoubleProperty_create $block floorplan_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block floorplan_frozen_cell_area_um2 $frozen_cell_area
odb::dbDoubleProperty_create $block floorplan_macro_area_um2 $macro_area
odb::dbDoubleProperty_create $block floorplan_utilization $utilization
odb::dbDoubleProperty_create $block floorplan_aspect $aspect

puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%.1f%%), die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $die_width $die_height]
