# -----------------------------------------------------------------------------
# geometry.tcl    Die, partition places, regions and channels
# -----------------------------------------------------------------------------

# The die follows from the partition's own outline: two columns of two
# partitions with a channel between them, a region at the far end of each
# column, and the 3:2 aspect of the specification.
set geometry_db  [ord::get_db]
set geometry_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set partition    [$geometry_db findMaster trx]
if { $partition eq "NULL" } {
    utl::error FLW 940 "The partition abstract (trx) is not loaded."
}
set partition_width  [expr { [$partition getWidth]  / double($geometry_dbu) }]
set partition_height [expr { [$partition getHeight] / double($geometry_dbu) }]

set edge     $::env(EDGE_MARGIN)
set channel  $::env(CHANNEL_WIDTH)
set margin   $::env(REGION_MARGIN)
set keep_out $::env(KEEP_OUT_SIZE)

set die_width     [expr { 2 * $partition_width + 2 * $edge + $channel }]
set die_height    [expr { round($die_width / $::env(DIE_ASPECT) * 100) / 100.0 }]
set region_height [expr { $die_height - 2 * $partition_height - $edge - 2 * $channel - $margin }]
set right_column  [expr { $edge + $partition_width + $channel }]

# -----------------------------------------------------------------------------
# Partitions: lower-left corner and orientation
# -----------------------------------------------------------------------------

# Each orientation turns the partition's interface corner towards its pair's
# region: pair 0 towards the northeast, pair 1 towards the southwest.
set partition_places [dict create \
    u_trx_n0 [list $edge [expr { $margin + $region_height + 2 * $channel + $partition_height }] R0] \
    u_trx_n1 [list $edge [expr { $margin + $region_height + $channel }] MX] \
    u_trx_c0 [list $right_column [expr { $edge + $partition_height + $channel }] MY] \
    u_trx_c1 [list $right_column $edge R180]]

# -----------------------------------------------------------------------------
# Regions, keep-out and channels
# -----------------------------------------------------------------------------

set regions [dict create \
    northeast [list $right_column [expr { $edge + 2 * $partition_height + 2 * $channel }] \
                    [expr { $die_width - $keep_out }] [expr { $die_height - $margin }]] \
    southwest [list $edge $margin [expr { $edge + $partition_width }] [expr { $margin + $region_height }]]]

set region_units [dict create \
    northeast {u_fr0 u_fr1 u_jb0 u_jb1 u_loop u_bus_ne} \
    southwest {u_fr2 u_fr3 u_jb2 u_jb3 u_host u_regs u_mbist u_test}]

set keep_out_box [list [expr { $die_width - $keep_out }] [expr { $die_height - $keep_out }] $die_width $die_height]

set channels [list \
    [list [expr { $edge + $partition_width }] 0 $right_column $die_height] \
    [list $edge [expr { $margin + $region_height }] [expr { $edge + $partition_width }] [expr { $margin + $region_height + $channel }]] \
    [list $edge [expr { $margin + $region_height + $channel + $partition_height }] \
          [expr { $edge + $partition_width }] [expr { $margin + $region_height + 2 * $channel + $partition_height }]] \
    [list $right_column [expr { $edge + $partition_height }] [expr { $die_width - $edge }] [expr { $edge + $partition_height + $channel }]] \
    [list $right_column [expr { $edge + 2 * $partition_height + $channel }] \
          [expr { $die_width - $edge }] [expr { $edge + 2 * $partition_height + 2 * $channel }]]]
