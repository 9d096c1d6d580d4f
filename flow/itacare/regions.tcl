# -----------------------------------------------------------------------------
# regions.tcl    Rows, fences and blockages of the top regions
# -----------------------------------------------------------------------------

source $::env(FLOW_LEVEL_DIR)/geometry.tcl

set block [ord::get_db_block]
set dbu   $geometry_dbu
set site  [[$geometry_db findLib sg13g2_stdcell] findSite CoreSite]
set core  [$block getCoreArea]

# -----------------------------------------------------------------------------
# Rows in the regions and the AFE strips only
# -----------------------------------------------------------------------------

# Top-level cells stand only in the two regions and, for the AFE port
# buffers, in strips of the die margin beside each partition's AFE pins.
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}

# An AFE strip spans the partition's AFE pins and five rows beyond them at
# each end, which take the strip's spare group, its decap and its fill.
set row_um [expr { [$site getHeight] / double($dbu) }]
set strip_boxes [dict create]
dict for { name span } $afe_strips {
    set inst   [$block findInst $name]
    set bottom ""
    set top    ""
    foreach iterm [$inst getITerms] {
        if { ![string match afe_* [[$iterm getMTerm] getName]] } { continue }
        set box [$iterm getBBox]
        set low  [expr { [$box yMin] / double($dbu) }]
        set high [expr { [$box yMax] / double($dbu) }]
        set bottom [expr { $bottom eq "" ? $low : min($bottom, $low) }]
        set top    [expr { $top eq "" ? $high : max($top, $high) }]
    }
    lassign $span left right
    dict set strip_boxes $name [list $left [expr { $bottom - 5 * $row_um }] $right [expr { $top + 5 * $row_um }]]
}

set site_width [$site getWidth]
set row_height [$site getHeight]
set count 0
dict for { name box } [dict merge $regions $strip_boxes] {
    lassign $box left bottom right top
    set x0 [expr { [$core xMin] + int(ceil((round($left * $dbu) - [$core xMin]) / double($site_width))) * $site_width }]
    set x1 [expr { [$core xMin] + int(floor((round($right * $dbu) - [$core xMin]) / double($site_width))) * $site_width }]
    set first [expr { int(ceil((round($bottom * $dbu) - [$core yMin]) / double($row_height))) }]
    set last  [expr { int(floor((round($top * $dbu) - [$core yMin]) / double($row_height))) }]
    for { set index $first } { $index < $last } { incr index } {
        set orient [expr { $index % 2 ? "MX" : "R0" }]
        odb::dbRow_create $block ${name}_row_$index $site $x0 [expr { [$core yMin] + $index * $row_height }] \
            $orient HORIZONTAL [expr { ($x1 - $x0) / $site_width }] $site_width
        incr count
    }
}
puts "Rows: $count in the regions and AFE strips"

cut_rows -halo_width_x 8 -halo_width_y 4

# -----------------------------------------------------------------------------
# Fences
# -----------------------------------------------------------------------------

# Each unit is held inside its region. The fence leaves a strip of the region
# free along the channel at the partitions' interface corners, where the
# port buffers, ties and repair buffers that belong to no unit are placed.
set strip 20.0
dict for { name box } $regions {
    lassign $box left bottom right top
    if { $name eq "northeast" } {
        set bottom [expr { $bottom + $strip }]
    } else {
        set top [expr { $top - $strip }]
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr { round($left * $dbu) }] [expr { round($bottom * $dbu) }] \
        [expr { round($right * $dbu) }] [expr { round($top * $dbu) }]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if { [[$inst getMaster] isBlock] } { continue }
        foreach unit [dict get $region_units $name] {
            if { [string match $unit.* [$inst getName]] } {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    puts "Region $name: $members cells"
}

# The AFE strips hold the AFE port buffers alone.
dict for { name box } $strip_boxes {
    lassign $box left bottom right top
    set region [odb::dbRegion_create $block ${name}_afe]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr { round($left * $dbu) }] [expr { round($bottom * $dbu) }] \
        [expr { round($right * $dbu) }] [expr { round($top * $dbu) }]
    odb::dbGroup_create $region ${name}_afe
}

# -----------------------------------------------------------------------------
# Hard blockages: channels and keep-out
# -----------------------------------------------------------------------------

lassign $keep_out_box left bottom right top
set keep_out_blockage [list [expr { $left - $keep_out_margin }] [expr { $bottom - $keep_out_margin }] $right $top]
foreach box [concat $channels [list $keep_out_blockage]] {
    lassign $box left bottom right top
    odb::dbBlockage_create $block [expr { round($left * $dbu) }] [expr { round($bottom * $dbu) }] \
        [expr { round($right * $dbu) }] [expr { round($top * $dbu) }]
}
puts "Blockages: [llength $channels] channels and the keep-out with $keep_out_margin um beyond it"
