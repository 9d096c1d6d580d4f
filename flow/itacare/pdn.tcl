# -----------------------------------------------------------------------------
# pdn.tcl    Top-level power grid
# -----------------------------------------------------------------------------

source $::env(FLOW_LEVEL_DIR)/geometry.tcl

set core        [[ord::get_db_block] getCoreArea]
set core_bottom [expr { [$core yMin] / double($geometry_dbu) }]

# -----------------------------------------------------------------------------
# Supply connections
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# TopMetal1 carries north-south current in the channels and regions, between
# the two side margins. The grid leaves out straps over a partition, and
# those in the keep-out are taken out later.
set inner_width [expr { $die_width - 2 * $edge_x }]
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -pitch 60.00 -offset [expr { $edge_x + 20.0 }] \
    -number_of_straps [expr { int(($inner_width - 40.0) / 60.0) }] -extend_to_boundary

# Each side margin gets one pair of its own, which also feeds the rows of
# the AFE port buffers there.
set pair_width   4.00
set pair_spacing 4.00
set pair_offset  [expr { ($edge_x - 2 * $pair_width - $pair_spacing) / 2.0 }]
add_pdn_stripe -grid core -layer TopMetal1 -width $pair_width -spacing $pair_spacing \
    -pitch [expr { $die_width - $edge_x }] -offset $pair_offset -number_of_straps 2 -extend_to_boundary

# Edge rails collect the taps: south along the whole edge, north up to the
# keep-out. Each pair sits between the die edge and the partitions. The
# pairs are drawn 2 um apart, the grid on which the top is placed and
# routed; before metal fill, rail_gap.tcl moves the rails of each pair to
# 5 um apart on the routed database, the space that rule TM2.bR asks beside
# lines wider than 5 um. A grid drawn 5 um apart differs at placement only
# in those rails and their TopVia2 vias, yet it moves the placement's
# routing estimate enough to place the top anew.
set rail_width   7.00
set rail_spacing 2.00
set core_top     [expr { [$core yMax] / double($geometry_dbu) }]
set south_rail   [expr { $edge_y / 2.0 - ($rail_width + $rail_spacing) / 2.0 - $core_bottom }]
set north_rail   [expr { min($die_height - $edge_y / 2.0, $core_top - $rail_width) - ($rail_width + $rail_spacing) / 2.0 - $core_bottom }]
foreach offset [list $south_rail $north_rail] {
    add_pdn_stripe -grid core -layer TopMetal2 -width $rail_width -spacing $rail_spacing \
        -pitch [expr { $die_height / 2.0 }] -offset $offset -number_of_straps 1 -extend_to_boundary
}

# TopMetal2 straps cross the whole die in VDD and VSS pairs, through the
# lanes that the partitions leave free of fill, and land on the partitions'
# full-height TopMetal1 supply pins. The lanes of the two columns differ by
# 0.75 um, so the pairs stand midway between them.
source $::env(FLOW_COMMON_DIR)/top_metal2_lanes.tcl
set strap_pitch [top_metal2_pitch $partition_height]
set lanes       [top_metal2_lanes $partition_height]
set lane_first  {}
foreach { name place } $partition_places {
    lassign $place x y orientation
    set first [expr { $y + [lindex $lanes 0] }]
    lappend lane_first [expr { $first - floor(($first - [lindex $lanes 0]) / $strap_pitch) * $strap_pitch }]
}
set pair_centre [expr { ([tcl::mathfunc::min {*}$lane_first] + [tcl::mathfunc::max {*}$lane_first]) / 2.0 }]
# The offset places the first strap's centre.
set strap_first [expr { round(($pair_centre - ($::top_metal2_strap_width + $::top_metal2_strap_gap) / 2.0 - $core_bottom) / 0.005) * 0.005 }]
set strap_count [expr { int(($die_height - $edge_y - $channel_y - $pair_centre) / $strap_pitch) + 1 }]
puts [format "TopMetal2 pairs: %d at a %.4f um pitch from %.3f um; lane phases %s" \
    $strap_count $strap_pitch $pair_centre [join [lmap value $lane_first { format %.3f $value }] {, }]]
add_pdn_stripe -grid core -layer TopMetal2 -width $::top_metal2_strap_width -spacing $::top_metal2_strap_gap \
    -pitch $strap_pitch -offset $strap_first -number_of_straps $strap_count -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# -----------------------------------------------------------------------------
# Partition grid
# -----------------------------------------------------------------------------

define_pdn_grid -name partition -macro -cells {trx} -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------

# As in the partition: Metal5 stripes cross the SRAMs' Metal4 supply pins.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_256x16_c2_bm_bist} -voltage_domains CORE -halo {2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 10.08 -offset 2.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
