# -----------------------------------------------------------------------------
# global_route.tcl    Layer capacity of the top, channels included
# -----------------------------------------------------------------------------

source $::env(FLOW_COMMON_DIR)/global_route.tcl
source $::env(FLOW_LEVEL_DIR)/geometry.tcl

# The channels and margins hold no logic, so Metal2 there needs no reserve
# for pin access and keeps the upper layers' share. The regions, which hold
# the cells, are cut back to the partition's Metal2 share (0.35 of the
# tracks left), since a region cut applies to what the layer cut leaves.
set_global_routing_layer_adjustment Metal2 0.15
dict for { name box } $regions {
    set_global_routing_region_adjustment $box -layer Metal2 -adjustment 0.59
}
