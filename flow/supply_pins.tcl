# SUPPLY PINS
# The chip grid feeds the block at both ends of its met5 straps, west and east, so each
# strap end at the die edge becomes a pin of its net. Drop is analysed from these pins.
set block [ord::get_db_block]
set die [$block getDieArea]
set pin_length [ord::microns_to_dbu 4.0]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set term [$block findBTerm $net_name]
    if {$term eq "NULL"} {
        set term [odb::dbBTerm_create $net $net_name]
    }
    foreach pin [$term getBPins] {
        odb::dbBPin_destroy $pin
    }
    $term setIoType INOUT
    $term setSigType [$net getSigType]
    set count 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            foreach end {west east} {
                if {$end eq "west" && [$box xMin] > [$die xMin]} continue
                if {$end eq "east" && [$box xMax] < [$die xMax]} continue
                set x1 [expr {$end eq "west" ? [$box xMin] : [$box xMax] - $pin_length}]
                set pin [odb::dbBPin_create $term]
                odb::dbBox_create $pin [$box getTechLayer] $x1 [$box yMin] [expr {$x1 + $pin_length}] [$box yMax]
                $pin setPlacementStatus FIRM
                incr count
            }
        }
    }
    if {$count == 0} {
        utl::error FLW 921 "No met5 strap of $net_name reaches the die edge."
    }
    puts "Supply pins: $net_name $count on met5"
}
