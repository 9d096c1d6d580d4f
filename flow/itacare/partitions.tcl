# -----------------------------------------------------------------------------
# partitions.tcl    Partition placement, then the scan swap
# -----------------------------------------------------------------------------

source $::env(FLOW_LEVEL_DIR)/geometry.tcl

set block [ord::get_db_block]
set found {}
foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "trx" } { continue }
    set name [$inst getName]
    if { ![dict exists $partition_places $name] } {
        utl::error FLW 941 "No place is planned for the partition $name."
    }
    lassign [dict get $partition_places $name] x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend found $name
    puts [format "Partition %-10s at (%8.2f, %8.2f) %s" $name $x $y $orientation]
}
if { [llength $found] != [dict size $partition_places] } {
    utl::error FLW 942 "Expected [dict size $partition_places] partitions, found [llength $found]."
}

source $::env(FLOW_COMMON_DIR)/scan_swap.tcl
