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

# Every corner and edge of a partition stands on the cells' grid (0.48 um
# across, 0.42 um up), so the partition's pins land on the top's tracks in
# every orientation. Margins and channels are rounded down to the grid.
proc grid_x { value } { return [expr { floor($value / 0.48 + 1e-6) * 0.48 }] }
proc grid_y { value } { return [expr { floor($value / 0.42 + 1e-6) * 0.42 }] }

set edge_x    [grid_x $::env(EDGE_MARGIN)]
set edge_y    [grid_y $::env(EDGE_MARGIN)]
set channel_x [grid_x $::env(CHANNEL_WIDTH)]
set channel_y [grid_y $::env(CHANNEL_WIDTH)]
set margin    [grid_y $::env(REGION_MARGIN)]
set keep_out  $::env(KEEP_OUT_SIZE)

set die_width     [expr { 2 * $partition_width + 2 * $edge_x + $channel_x }]
set die_height    [grid_y [expr { $die_width / $::env(DIE_ASPECT) + 0.21 }]]

# The two columns stand at different heights, and the top's TopMetal2 pairs
# must cross the lanes of both. A few microns of mismatch already blocked
# every pair over one column. Both columns touch their margins at 3:2, so the
# offset between them can only fall: the west column moves south by the
# offset's remainder over the lane pitch, taken from the southwest region,
# the emptier of the two.
source $::env(FLOW_COMMON_DIR)/top_metal2_lanes.tcl
set lane_pitch    [top_metal2_pitch $partition_height]
set column_offset [expr { $die_height - 2 * $partition_height - 2 * $edge_y - $channel_y }]
set lane_shift    [grid_y [expr { fmod($column_offset, $lane_pitch) + 0.21 }]]
set region_height [grid_y [expr { $die_height - 2 * $partition_height - $edge_y - 2 * $channel_y - $margin - $lane_shift }]]
set right_column  [expr { $edge_x + $partition_width + $channel_x }]

# -----------------------------------------------------------------------------
# Partitions: lower-left corner and orientation
# -----------------------------------------------------------------------------

# Each orientation turns the partition's interface corner towards its pair's
# region: pair 0 towards the northeast, pair 1 towards the southwest.
set partition_places [dict create \
    u_trx_n0 [list $edge_x [expr { $margin + $region_height + 2 * $channel_y + $partition_height }] R0] \
    u_trx_n1 [list $edge_x [expr { $margin + $region_height + $channel_y }] MX] \
    u_trx_c0 [list $right_column [expr { $edge_y + $partition_height + $channel_y }] MY] \
    u_trx_c1 [list $right_column $edge_y R180]]

# -----------------------------------------------------------------------------
# Regions, keep-out and channels
# -----------------------------------------------------------------------------

set regions [dict create \
    northeast [list $right_column [expr { $edge_y + 2 * $partition_height + 2 * $channel_y }] \
                    [expr { $die_width - $keep_out }] [expr { $die_height - $margin }]] \
    southwest [list $edge_x $margin [expr { $edge_x + $partition_width }] [expr { $margin + $region_height }]]]

set region_units [dict create \
    northeast {u_fr0 u_fr1 u_jb0 u_jb1 u_loop u_bus_ne u_rst_ne u_bist_ne} \
    southwest {u_fr2 u_fr3 u_jb2 u_jb3 u_host u_regs u_mbist u_test}]

set keep_out_box [list [expr { $die_width - $keep_out }] [expr { $die_height - $keep_out }] $die_width $die_height]

set channels [list \
    [list [expr { $edge_x + $partition_width }] 0 $right_column $die_height] \
    [list $edge_x [expr { $margin + $region_height }] [expr { $edge_x + $partition_width }] [expr { $margin + $region_height + $channel_y }]] \
    [list $edge_x [expr { $margin + $region_height + $channel_y + $partition_height }] \
          [expr { $edge_x + $partition_width }] [expr { $margin + $region_height + 2 * $channel_y + $partition_height }]] \
    [list $right_column [expr { $edge_y + $partition_height }] [expr { $die_width - $edge_x }] [expr { $edge_y + $partition_height + $channel_y }]] \
    [list $right_column [expr { $edge_y + 2 * $partition_height + $channel_y }] \
          [expr { $die_width - $edge_x }] [expr { $edge_y + 2 * $partition_height + 2 * $channel_y }]]]

# -----------------------------------------------------------------------------
# AFE port buffers
# -----------------------------------------------------------------------------

# Each AFE port's buffer stands in the die margin level with its partition
# pin: west of the network-side partitions and east of the customer-side
# ones. The strips keep 2 um from the die edge and from the partition.
set afe_strip_inset 2.0
set afe_strips [dict create \
    u_trx_n0 [list $afe_strip_inset [expr { $edge_x - $afe_strip_inset }]] \
    u_trx_n1 [list $afe_strip_inset [expr { $edge_x - $afe_strip_inset }]] \
    u_trx_c0 [list [expr { $die_width - $edge_x + $afe_strip_inset }] [expr { $die_width - $afe_strip_inset }]] \
    u_trx_c1 [list [expr { $die_width - $edge_x + $afe_strip_inset }] [expr { $die_width - $afe_strip_inset }]]]

# The keep-out's placement blockage reaches this far beyond it, so that no
# cell that legalization or repair moves can touch its edge.
set keep_out_margin 10.0
