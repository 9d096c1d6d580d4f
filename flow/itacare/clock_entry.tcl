# -----------------------------------------------------------------------------
# clock_entry.tcl    Core clock select at the clock's entry
# -----------------------------------------------------------------------------

source $::env(FLOW_LEVEL_DIR)/geometry.tcl

set block [ord::get_db_block]
set dbu   $geometry_dbu

# Every core register hangs below the core clock select, for clk_core and
# clk_scan alike, so the tree after it serves both modes. It stands in the
# northeast region beside the clk_core pin, which keeps the functional
# clock's path short. Repair had copied it into the northeast region and
# left the southwest original on the scan clock's path alone, so that the
# two trees missed hold by 0.18 ns in shift mode; both selects are kept from
# repair once the port buffers are in (release_fences.tcl).

# On the row of the northeast region nearest the pin, as near it as the
# row and the keep-out's blockage allow, on the row's sites
set pin  [[$block findBTerm clk_core] getBBox]
set px   [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
set py   [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
set row  ""
set best ""
foreach candidate [$block getRows] {
    if { ![string match northeast_row_* [$candidate getName]] } { continue }
    set area [$candidate getBBox]
    set dx [expr { max([$area xMin] - $px, 0, $px - [$area xMax]) }]
    set dy [expr { max([$area yMin] - $py, 0, $py - [$area yMax]) }]
    set distance [expr { hypot($dx, $dy) }]
    if { $best eq "" || $distance < $best } {
        set best $distance
        set row  $candidate
    }
}
set box   [$row getBBox]
set site  [[$row getSite] getWidth]
set mux   [$block findInst u_test.u_mux_core.u_cell]
set width [[$mux getMaster] getWidth]
set limit [expr { min([$box xMax], round(([lindex $keep_out_box 0] - $keep_out_margin - 2.0) * $dbu)) }]
set x     [expr { min(max($px, [$box xMin]), $limit - $width) }]
set x     [expr { [$box xMin] + (($x - [$box xMin]) / $site) * $site }]
set group [$mux getGroup]
if { $group ne "NULL" } {
    $group removeInst $mux
}
$mux setOrient [$row getOrient]
$mux setLocation $x [$box yMin]
$mux setPlacementStatus FIRM
puts [format "Core clock select at (%.2f, %.2f) on %s" [expr { $x / double($dbu) }] [expr { [$box yMin] / double($dbu) }] [$row getName]]
