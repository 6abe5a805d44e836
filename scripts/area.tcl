proc um {dbu} { return [ord::dbu_to_microns $dbu] }

proc core_area_um2 {block} {
    set core [$block getCoreArea]
    return [expr {[um [$core dx]] * [um [$core dy]]}]
}

# Synthesized cells and macros over the core, as the die was sized. The floorplan keeps
# these figures in the database, since scan, taps and repair change the cells later.
proc sized_utilization {block} {
    foreach name {cell_area_um2 frozen_cell_area_um2 macro_area_um2 utilization} {
        set property [odb::dbDoubleProperty_find $block floorplan_$name]
        if {$property eq "NULL"} {
            error "property floorplan_$name missing: the floorplan did not size the die"
        }
        set value($name) [$property getValue]
    }
    set core [core_area_um2 $block]
    set utilization [expr {($value(cell_area_um2) + $value(macro_area_um2)) / $core}]
    set frozen [expr {($value(frozen_cell_area_um2) + $value(macro_area_um2)) / $core}]
    return [list cells $value(cell_area_um2) frozen_cells $value(frozen_cell_area_um2) macros $value(macro_area_um2) \
        target $value(utilization) utilization $utilization frozen $frozen]
}

# Cells, taps and macros in the database now over the core; fillers are counted apart
proc current_utilization {block} {
    array set area {cells 0.0 taps 0.0 macros 0.0 fillers 0.0}
    array set count {cells 0 taps 0 macros 0 fillers 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        switch -glob [$master getType] {
            BLOCK*       { set kind macros }
            CORE_WELLTAP { set kind taps }
            CORE_SPACER  { set kind fillers }
            default      { set kind cells }
        }
        set area($kind) [expr {$area($kind) + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr count($kind)
    }
    set utilization [expr {($area(cells) + $area(taps) + $area(macros)) / [core_area_um2 $block]}]
    return [list cells $area(cells) taps $area(taps) macros $area(macros) fillers $area(fillers) \
        cell_count $count(cells) tap_count $count(taps) macro_count $count(macros) utilization $utilization]
}
