# -----------------------------------------------------------------------------
# regions.tcl    Rows, fences and blockages of the top regions
# -----------------------------------------------------------------------------

source $::env(FLOW_LEVEL_DIR)/geometry.tcl

set block [ord::get_db_block]
set dbu   $geometry_dbu
set site  [[$geometry_db findLib sg13g2_stdcell] findSite CoreSite]
set core  [$block getCoreArea]

# -----------------------------------------------------------------------------
# Rows in the regions only
# -----------------------------------------------------------------------------

# Top-level cells stand only in the two regions, so rows elsewhere would
# only carry rails into the channels and the keep-out.
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set count 0
dict for { name box } $regions {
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
puts "Rows: $count in the regions"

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

# -----------------------------------------------------------------------------
# Hard blockages: channels and keep-out
# -----------------------------------------------------------------------------

foreach box [concat $channels [list $keep_out_box]] {
    lassign $box left bottom right top
    odb::dbBlockage_create $block [expr { round($left * $dbu) }] [expr { round($bottom * $dbu) }] \
        [expr { round($right * $dbu) }] [expr { round($top * $dbu) }]
}
puts "Blockages: [llength $channels] channels and the keep-out"
