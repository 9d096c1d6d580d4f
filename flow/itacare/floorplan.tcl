# -----------------------------------------------------------------------------
# floorplan.tcl    Top-level die from the partition outline
# -----------------------------------------------------------------------------

source $::env(FLOW_LEVEL_DIR)/geometry.tcl

set site       [[$geometry_db findLib sg13g2_stdcell] findSite CoreSite]
set site_width [expr { [$site getWidth] / double($geometry_dbu) }]
set row_height [expr { [$site getHeight] / double($geometry_dbu) }]

# Rows are made later, in the regions alone. The core covers the die, so
# that the grid's edge rails can stand in the margins outside the partitions.
set core_left   0.0
set core_bottom 0.0
set core_right  [expr { floor($die_width / $site_width) * $site_width }]
set core_top    [expr { floor($die_height / $row_height) * $row_height }]

set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list [format %.3f $core_left] [format %.3f $core_bottom] \
                           [format %.3f $core_right] [format %.3f $core_top]]

set record [open $::env(REPORTS_DIR)/floorplan_outline.txt w]
puts $record [format "%-20s %10.2f x %.2f um" partition $partition_width $partition_height]
puts $record [format "%-20s %10.2f x %.2f um" die $die_width $die_height]
dict for { name box } $regions {
    lassign $box x0 y0 x1 y1
    puts $record [format "%-20s %10.2f x %.2f um at (%.2f, %.2f)" "$name region" [expr { $x1 - $x0 }] [expr { $y1 - $y0 }] $x0 $y0]
}
dict for { name place } $partition_places {
    puts $record [format "%-20s (%.2f, %.2f) %s" $name {*}$place]
}
close $record
puts "Die: $die_width x $die_height um"
