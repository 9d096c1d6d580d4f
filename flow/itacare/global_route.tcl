# -----------------------------------------------------------------------------
# global_route.tcl    Layer capacity of the top, channels included
# -----------------------------------------------------------------------------

source $::env(FLOW_COMMON_DIR)/global_route.tcl
source $::env(FLOW_LEVEL_DIR)/geometry.tcl
source $::env(FLOW_LEVEL_DIR)/partition_diodes.tcl

# The channels and margins hold no logic, so the vertical layers there need
# no reserve for pin access: the centre channel is where the top's wires
# crowd most (run 06). Metal2, Metal4 and TopMetal1 keep 0.95 of their
# tracks outside the regions. The regions, which hold the cells, are cut
# back to the partition's Metal2 share (0.35 of the tracks) and to 0.85 on
# Metal4 and TopMetal1, since a region cut applies to what the layer cut
# leaves.
foreach layer {Metal2 Metal4 TopMetal1} {
    set_global_routing_layer_adjustment $layer 0.05
}
dict for { name box } $regions {
    set_global_routing_region_adjustment $box -layer Metal2 -adjustment 0.63
    set_global_routing_region_adjustment $box -layer Metal4 -adjustment 0.105
    set_global_routing_region_adjustment $box -layer TopMetal1 -adjustment 0.105
}
