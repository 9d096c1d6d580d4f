# -----------------------------------------------------------------------------
# macros.tcl    Jitter-buffer SRAMs in the top regions
# -----------------------------------------------------------------------------

source $::env(FLOW_LEVEL_DIR)/geometry.tcl

set block [ord::get_db_block]

# Each region holds the SRAMs of its own jitter buffers. They stand along
# the region's north edge with their pins facing south into the region: at
# the east end in the northeast, away from the partitions' interface corner,
# and at the west end in the southwest, away from the south-edge pins.
set gap  16.0
set core [$block getCoreArea]
foreach { region side } {northeast east southwest west} {
    lassign [dict get $regions $region] left bottom right top
    set top [expr { min($top, [$core yMax] / double($geometry_dbu)) }]
    set memories {}
    foreach inst [$block getInsts] {
        if { ![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "trx" } { continue }
        foreach unit [dict get $region_units $region] {
            if { [string match $unit.* [$inst getName]] } { lappend memories [list [$inst getName] $inst] }
        }
    }
    set memories [lmap memory [lsort -index 0 $memories] { lindex $memory 1 }]
    if { $side eq "east" } { set memories [lreverse $memories] }

    set x [expr { $side eq "east" ? $right : $left }]
    foreach inst $memories {
        set master [$inst getMaster]
        set width  [expr { [$master getWidth]  / double($geometry_dbu) }]
        set height [expr { [$master getHeight] / double($geometry_dbu) }]
        if { $side eq "east" } { set x [expr { $x - $width }] }
        set y [expr { floor(($top - $height) * 100) / 100.0 }]
        place_macro -macro_name [$inst getName] -location [list [format %.2f $x] $y] -orientation R0 -exact
        $inst setPlacementStatus FIRM
        puts [format "Macro %-24s at (%8.2f, %8.2f) R0, %s region" [$inst getName] $x $y $region]
        set x [expr { $side eq "east" ? $x - $gap : $x + $width + $gap }]
    }
}

foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
        utl::error FLW 944 "No place is planned for the macro [$inst getName]."
    }
}
