# -----------------------------------------------------------------------------
# eco_route.tcl    Metal-only ECO on the routed top: edits and routing
# -----------------------------------------------------------------------------

# The released top's database takes the edits that scripts/eco_plan.py wrote
# (spare cells reconnected, pins moved to new nets), and only the nets whose
# pins changed are routed again, in an incremental global route and a
# detailed route, with every other wire in place. No cell is added, removed
# or moved.

read_db $::env(ECO_SOURCE)
set block [ord::get_db_block]

proc eco_net { name } {
    set block [ord::get_db_block]
    if { [$block findNet $name] ne "NULL" } { error "ECO net $name exists already" }
    odb::dbNet_create $block $name
}

proc eco_connect { inst_name pin net_name } {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } { error "ECO: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } { error "ECO: no pin $pin on $inst_name" }
    set net [$block findNet $net_name]
    if { $net eq "NULL" } { error "ECO: no net $net_name" }
    # Spares are kept from the optimizers by dont_touch, which also
    # refuses the edit; it is set again after.
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if { [$iterm getNet] ne "NULL" } { $iterm disconnect }
    $iterm connect $net
    $inst setDoNotTouch $kept
}

# Global routing as the flow set it up, on the same layers: nets that the
# router moves aside may need TopMetal1 over the partitions
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15

puts "ECO: [llength [$block getInsts]] cells before the edits"

# The metal fill of the routing layers shuts in the spares' pins, so it is
# taken off for routing and written out; the fill stage puts it back on
# every layer that the routing left unchanged and fills the others anew.
set fills [open $::env(ECO_DIR)/released_fill.txt w]
set removed 0
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    if { $layer in {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} } {
        set rect [$fill getRect]
        puts $fills "$layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$fill needsOPC] [$fill maskNumber]"
        odb::dbFill_destroy $fill
        incr removed
    }
}
close $fills
puts "ECO: $removed fill shapes taken off the routing layers"

global_route -start_incremental
source $::env(ECO_EDITS)

set destroyed 0
foreach name $eco_touched_nets {
    set net [$block findNet $name]
    if { $net eq "NULL" } { error "ECO: touched net $name missing" }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "ECO: [llength $eco_touched_nets] nets touched, $destroyed wires taken off for routing"
global_route -end_incremental -congestion_report_file $::env(ECO_DIR)/eco_congestion.rpt

detailed_route -output_drc $::env(ECO_DIR)/eco_route_drc.rpt -verbose 1 -droute_end_iter 64

set violations [detailed_route_num_drvs]
puts "ECO: detailed route left $violations violations"
check_antennas -report_file $::env(ECO_DIR)/eco_antenna.rpt

puts "ECO: [llength [$block getInsts]] cells after the edits"
write_db $::env(ECO_DIR)/eco_routed.odb
write_def $::env(ECO_DIR)/eco_routed.def
if { $violations > 0 } { error "ECO: $violations routing violations" }
