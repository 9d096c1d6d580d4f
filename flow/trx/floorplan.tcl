# -----------------------------------------------------------------------------
# floorplan.tcl    Partition outline from the synthesized area
# -----------------------------------------------------------------------------

set block      [ord::get_db_block]
set db         [ord::get_db]
set dbu        [$block getDbUnitsPerMicron]
set site       [[$db findLib sg13g2_stdcell] findSite CoreSite]
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]

# -----------------------------------------------------------------------------
# Measured area
# -----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
set registers  0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
    if { [$master isBlock] } {
        set macro_area [expr { $macro_area + $area }]
        continue
    }
    set cell_area [expr { $cell_area + $area }]
    if { [regexp {^sg13g2_df(rbp|rbpq)_(\d)$} [$master getName] -> kind drive] } {
        set twin [$db findMaster sg13g2_sdf${kind}_$drive]
        set scan_area [expr { $scan_area + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area }]
        incr registers
    }
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Utilization counts standard cells (taps included, fill and decap not)
# with the macros, over the core. The scan swap is measured from the twin
# cells; the two growths are measured on the last routed run, one up to the
# legal placement and one from there to routing, so neither is counted twice.
set netlist_growth $::env(NETLIST_AREA_GROWTH)
set placed_growth  $::env(PLACED_AREA_GROWTH)
set target     [expr { $::env(TARGET_UTILIZATION) / 100.0 }]
set placed     [expr { ($cell_area + $scan_area) * $netlist_growth }]
set routed     [expr { $placed * $placed_growth }]
set core_area  [expr { ($routed + $macro_area) / $target }]

# The core is a whole number of sites and rows, and so are the margins, so
# that the rows start at the core's corner. The row count is rounded to the
# nearest and the width takes up the rest, since a whole row is 0.26% of the
# area and a site column only 0.03%.
set aspect      $::env(OUTLINE_ASPECT)
set margin_x    [expr { ceil($::env(CORE_MARGIN) / $site_width) * $site_width }]
set margin_y    [expr { ceil($::env(CORE_MARGIN) / $row_height) * $row_height }]
set core_height [expr { round(sqrt($core_area / $aspect) / $row_height) * $row_height }]
set core_width  [expr { ceil($core_area / $core_height / $site_width) * $site_width }]

# A released outline is held by its rows and sites, so that the top's die,
# pins and grid stay as they are while the netlist changes.
if { [info exists ::env(CORE_ROWS)] } {
    set core_height [expr { $::env(CORE_ROWS) * $row_height }]
    set core_width  [expr { $::env(CORE_SITES) * $site_width }]
}
set die_width   [expr { $core_width + 2 * $margin_x }]
set die_height  [expr { $core_height + 2 * $margin_y }]

proc microns { value } {
    return [format %.3f $value]
}
set ::env(DIE_AREA)  [list 0 0 [microns $die_width] [microns $die_height]]
set ::env(CORE_AREA) [list [microns $margin_x] [microns $margin_y] \
    [microns [expr { $margin_x + $core_width }]] [microns [expr { $margin_y + $core_height }]]]

# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------

set record [open $::env(REPORTS_DIR)/floorplan_outline.txt w]
puts $record [format "%-30s %12.0f um2" "synthesized cells"          $cell_area]
puts $record [format "%-30s %12.0f um2" "scan swap ($registers)"     $scan_area]
puts $record [format "%-30s %12.3f"     "growth to legal placement"  $netlist_growth]
puts $record [format "%-30s %12.0f um2" "placed cells, planned"      $placed]
puts $record [format "%-30s %12.3f"     "growth to routing"          $placed_growth]
puts $record [format "%-30s %12.0f um2" "routed cells, planned"      $routed]
puts $record [format "%-30s %12.0f um2" "macros"                     $macro_area]
puts $record [format "%-30s %12.1f %%"  "target utilization"         $::env(TARGET_UTILIZATION)]
puts $record [format "%-30s %12.2f x %.2f um" "core" $core_width $core_height]
puts $record [format "%-30s %12.2f x %.2f um" "die"  $die_width  $die_height]
puts $record [format "%-30s %12.1f %%"  "placed utilization, planned" \
    [expr { 100.0 * ($placed + $macro_area) / ($core_width * $core_height) }]]
close $record
puts [format "Outline: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
