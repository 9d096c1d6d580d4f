# -----------------------------------------------------------------------------
# top_metal2_fill.tcl    TopMetal2 fill outside the top's strap lanes
# -----------------------------------------------------------------------------

source $::env(FLOW_COMMON_DIR)/top_metal2_lanes.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set layer  [[ord::get_db_tech] findLayer TopMetal2]
set die    [$block getDieArea]
set width  [expr { [$die dx] / double($dbu) }]
set height [expr { [$die dy] / double($dbu) }]

# The kit's fill shapes for the top metals (10 x 5 um, 3 um apart, 4.9 um
# from the outline and from other metal). The partition has no other
# TopMetal2, so the shapes stand on a plain grid.
set fill_x    10.0
set fill_y    5.0
set gap       3.0
set clearance 4.9

# Bands of rows between the lanes
set bands {}
set bottom $clearance
foreach centre [top_metal2_lanes $height] {
    lappend bands [list $bottom [expr { $centre - $::top_metal2_lane_width / 2.0 }]]
    set bottom [expr { $centre + $::top_metal2_lane_width / 2.0 }]
}
lappend bands [list $bottom [expr { $height - $clearance }]]

set count 0
foreach band $bands {
    lassign $band low high
    for { set y $low } { $y + $fill_y <= $high } { set y [expr { $y + $fill_y + $gap }] } {
        for { set x $clearance } { $x + $fill_x <= $width - $clearance } { set x [expr { $x + $fill_x + $gap }] } {
            odb::dbFill_create $block 0 0 $layer [expr { round($x * $dbu) }] [expr { round($y * $dbu) }] \
                [expr { round(($x + $fill_x) * $dbu) }] [expr { round(($y + $fill_y) * $dbu) }]
            incr count
        }
    }
}
set density [expr { $count * $fill_x * $fill_y / ($width * $height) }]
puts [format "TopMetal2 fill: %d shapes in %d bands, %.1f%% density" $count [llength $bands] [expr { 100.0 * $density }]]
if { $density < 0.25 } {
    utl::error FLW 933 [format "TopMetal2 fill reaches %.1f%%, under the deck's 25%%." [expr { 100.0 * $density }]]
}
