# -----------------------------------------------------------------------------
# eco_fill.tcl    Metal fill of the ECO: released fill kept, changed layers anew
# -----------------------------------------------------------------------------

# The routed ECO has no fill on the routing layers. Each layer that the
# routing left unchanged gets its released fill back, shape for shape; the
# changed layers are filled anew by the flow's rules cut down to them.

read_db $::env(ECO_DIR)/eco_routed.odb
set block [ord::get_db_block]
set tech  [$block getTech]

set changed [split [string trim [exec cat $::env(ECO_DIR)/layers.txt]] "\n"]
puts "ECO fill: layers changed: $changed"

set restored 0
set dropped  0
set fills [open $::env(ECO_DIR)/released_fill.txt r]
while { [gets $fills line] >= 0 } {
    lassign $line layer x1 y1 x2 y2 opc mask
    if { $layer in $changed } {
        incr dropped
        continue
    }
    odb::dbFill_create $block $opc $mask [$tech findLayer $layer] $x1 $y1 $x2 $y2
    incr restored
}
close $fills
puts "ECO fill: $restored released fill shapes put back, $dropped left off the changed layers"

if { [llength $changed] > 0 } {
    density_fill -rules $::env(ECO_DIR)/fill.json
}
set counts [dict create]
foreach fill [$block getFills] {
    dict incr counts [[$fill getTechLayer] getName]
}
dict for { layer count } $counts { puts [format "ECO fill: %-10s %8d shapes" $layer $count] }

write_db $::env(ECO_FILLED)
