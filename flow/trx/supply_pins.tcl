# -----------------------------------------------------------------------------
# supply_pins.tcl    Full-height TopMetal1 supply pins
# -----------------------------------------------------------------------------

# The grid step makes pins only where straps meet the edge. The top lands its
# TopMetal2 straps and rails anywhere along the TopMetal1 straps, so each
# full-height strap becomes a pin, and no other layer carries one.
set block  [ord::get_db_block]
set die    [$block getDieArea]
set layer  [[ord::get_db_tech] findLayer TopMetal1]

foreach name {VDD VSS} {
    set net   [$block findNet $name]
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set straps 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if { [$box isVia] || [$box getTechLayer] ne $layer } { continue }
            if { [$box yMin] > [$die yMin] || [$box yMax] < [$die yMax] } { continue }
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $bpin setPlacementStatus FIRM
            incr straps
        }
    }
    if { $straps == 0 } {
        utl::error FLW 930 "No full-height TopMetal1 strap on $name."
    }
    puts "Supply pins: $straps TopMetal1 straps on $name"
}
