# -----------------------------------------------------------------------------
# input_diodes.tcl    Antenna diodes at the partition's input pins
# -----------------------------------------------------------------------------

# An input's wire inside the partition is charged at the top, where the
# top's own wire joins it. Sign-off reads the abstract's partial areas at the
# top, and read ratios up to 487 against 200 on inputs whose internal route
# climbs to Metal5 before its gate. A diode beside each input pin, joined on
# the lower metals, appears as the pin's diffusion area in the abstract and
# protects the whole net at both levels. The clock is left out.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]

set count 0
foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" } { continue }
    set name [$bterm getName]
    if { $name eq "clk_core" } { continue }
    set net [$bterm getNet]
    if { $net eq "NULL" } { continue }

    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x   [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y   [expr { ([$box yMin] + [$box yMax]) / 2 - $site_height }]
    set cell [odb::dbInst_create $block $diode [string map {[ _ ] {}} "${name}_input_diode"]]
    [$cell findITerm A] connect $net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr count
}
global_connect
detailed_placement
check_placement
puts "Input diodes: $count"
