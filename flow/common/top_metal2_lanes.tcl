# -----------------------------------------------------------------------------
# top_metal2_lanes.tcl    TopMetal2 lanes of the partition, shared by both levels
# -----------------------------------------------------------------------------

# The partition fills TopMetal2 to the deck's density except in lanes where
# the top's supply straps cross it. The lanes repeat at a ninth of the
# partition's height plus one channel, so that the partitions of one column
# of the top, a height and a channel apart, see the straps at the same
# places, and they stand symmetric about the partition's middle, so that a
# mirrored partition sees them there too. Each lane takes a VDD and a VSS
# strap side by side.
set ::top_metal2_channel      39.90
set ::top_metal2_lane_count   9
set ::top_metal2_lane_width   26.0
set ::top_metal2_strap_width  5.0
set ::top_metal2_strap_gap    3.0

# Lane centres in um from the partition's lower edge
proc top_metal2_lanes { height } {
    set pitch [top_metal2_pitch $height]
    set first [expr { ($height - ($::top_metal2_lane_count - 1) * $pitch) / 2.0 }]
    set centres {}
    for { set lane 0 } { $lane < $::top_metal2_lane_count } { incr lane } {
        lappend centres [expr { $first + $lane * $pitch }]
    }
    return $centres
}

# On the manufacturing grid of 5 nm, as the grid generator needs
proc top_metal2_pitch { height } {
    set pitch [expr { ($height + $::top_metal2_channel) / $::top_metal2_lane_count }]
    return [expr { round($pitch / 0.005) * 0.005 }]
}
