# -----------------------------------------------------------------------------
# decap.tcl    Decap cells in the row gaps before detailed routing
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Supply connections
# -----------------------------------------------------------------------------

# Port buffers, spare cells and the SRAM clock buffers were made by database
# scripts, so their supply pins join the nets only here.
global_connect

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------

# Regions have served placement. An exclusive one, such as the top's AFE
# strips, would keep decap and fill cells out of its rows, so all are
# released before any gap is filled.
set released 0
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
    incr released
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
puts "Decap: $released groups released"

# -----------------------------------------------------------------------------
# Decap insertion
# -----------------------------------------------------------------------------

# Capacitances in pF are estimated from the cells' gate areas (1.42 and
# 2.84 um2 of thin oxide). The target is twice what the free rows could hold
# in the smaller cell, so the insertion stops only when no gap fits one.
set small    [$db findMaster sg13g2_decap_4]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr { $row_area + [$box dx] * double([$box dy]) }]
}
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] && [$inst isPlaced] } {
        set used [expr { $used + [$master getWidth] * double([$master getHeight]) }]
    }
}
set capacity [expr { ($row_area - $used) / ([$small getWidth] * double([$small getHeight])) * 0.024 }]

set_pdnsim_net_voltage -net VDD -voltage 1.2
analyze_power_grid -net VDD
insert_decap -target_cap [expr { 2.0 * $capacity }] -cells {sg13g2_decap_8 0.048 sg13g2_decap_4 0.024}
global_connect

# -----------------------------------------------------------------------------
# Gaps left
# -----------------------------------------------------------------------------

# Every gap in a row that could take the smaller cell is counted, outside
# hard placement blockages; fill cells close the rest after routing.
set by_row [dict create]
foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } { continue }
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax]]
}
set wide_gaps 0
set decaps    0
foreach row [$block getRows] {
    set box   [$row getBBox]
    set edges {}
    if { [dict exists $by_row [$box yMin]] } {
        foreach edge [dict get $by_row [$box yMin]] {
            lassign $edge left right
            if { $right > [$box xMin] && $left < [$box xMax] } { lappend edges $edge }
        }
    }
    # A hard placement blockage closes its part of the row, as a cell does.
    foreach blockage [$block getBlockages] {
        if { [$blockage isSoft] } { continue }
        set area [$blockage getBBox]
        if { [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin] &&
             [$area xMax] > [$box xMin] && [$area xMin] < [$box xMax] } {
            lappend edges [list [$area xMin] [$area xMax]]
        }
    }
    lappend edges [list [$box xMax] [$box xMax]]
    set x [$box xMin]
    foreach edge [lsort -integer -index 0 $edges] {
        lassign $edge left right
        if { $left - $x >= [$small getWidth] } {
            incr wide_gaps
            if { $wide_gaps <= 10 } {
                puts [format "Decap: gap of %.2f um at (%.2f, %.2f) in %s" [expr { ($left - $x) / double([$block getDbUnitsPerMicron]) }] \
                    [expr { $x / double([$block getDbUnitsPerMicron]) }] [expr { [$box yMin] / double([$block getDbUnitsPerMicron]) }] [$row getName]]
            }
        }
        set x [expr { max($x, $right) }]
    }
}
foreach inst [$block getInsts] {
    if { [string match sg13g2_decap_* [[$inst getMaster] getName]] } { incr decaps }
}
puts "Decap: $decaps cells, $wide_gaps gaps left that fit [$small getName]"
if { $wide_gaps } {
    utl::error FLW 960 "$wide_gaps row gaps are wide enough for [$small getName] and hold none."
}
