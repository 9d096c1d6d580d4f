# -----------------------------------------------------------------------------
# global_route.tcl    Layer capacity and clock layers for global routing
# -----------------------------------------------------------------------------

# Crowding Metal2 slows detailed routing most, so its capacity is cut
# hardest; the upper layers keep nearly all of theirs.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
if { $::env(MAX_ROUTING_LAYER) eq "TopMetal1" } {
    set_global_routing_layer_adjustment TopMetal1 0.15
}

# The trunk of the clock tree runs on Metal3 to Metal5.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-Metal5
