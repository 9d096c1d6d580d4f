# -----------------------------------------------------------------------------
# spare_cells.tcl    Spare-cell groups on a grid
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# -----------------------------------------------------------------------------
# Grid over each area of rows
# -----------------------------------------------------------------------------

# Groups stand at the centres of a grid of at most SPARE_GRID um over each
# area of rows, so no point of a grid cell is further than half its diagonal
# from one. An area is the whole core, or each region named in SPARE_REGIONS
# by the prefix of its rows' names.
set areas [dict create]
foreach row [$block getRows] {
    set area core
    if { [info exists ::env(SPARE_REGIONS)] } {
        if { ![regexp {^(.*?)_row_[0-9_]+$} [$row getName] -> area] || $area ni $::env(SPARE_REGIONS) } { continue }
    }
    dict lappend areas $area [$row getBBox]
}

# The nearest point on a row of the area to a grid centre, so that groups
# over a macro move beside it.
proc nearest_row_point { boxes x y } {
    set best ""
    foreach box $boxes {
        set px [expr { min(max($x, [$box xMin]), [$box xMax]) }]
        set py [expr { ([$box yMin] + [$box yMax]) / 2 }]
        set distance [expr { hypot($px - $x, $py - $y) }]
        if { $best eq "" || $distance < [lindex $best 0] } {
            set best [list $distance $px $py]
        }
    }
    return [lrange $best 1 2]
}

set pitch  [expr { $::env(SPARE_GRID) * $dbu }]
set points {}
dict for { area boxes } $areas {
    set x_min [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set x_max [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set y_min [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set y_max [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    set columns [expr { int(ceil(double($x_max - $x_min) / $pitch)) }]
    set bands   [expr { int(ceil(double($y_max - $y_min) / $pitch)) }]
    set step_x  [expr { double($x_max - $x_min) / $columns }]
    set step_y  [expr { double($y_max - $y_min) / $bands }]
    for { set band 0 } { $band < $bands } { incr band } {
        for { set column 0 } { $column < $columns } { incr column } {
            lappend points [list spare_${area}_${band}_$column {*}[nearest_row_point $boxes \
                [expr { round($x_min + ($column + 0.5) * $step_x) }] \
                [expr { round($y_min + ($band + 0.5) * $step_y) }]]]
        }
    }
    puts [format "Spare grid: %s, %d x %d points %.0f x %.0f um apart" $area $columns $bands \
        [expr { $step_x / $dbu }] [expr { $step_y / $dbu }]]
}

# -----------------------------------------------------------------------------
# Group contents
# -----------------------------------------------------------------------------

# Each group holds a scan flop and gates of the common kinds in turn, each
# gate's inputs on a tie cell of its own so that no tie net exceeds the
# fanout limit. Gates are added until the group has its share of the area.
set kinds {
    sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_4 sg13g2_buf_4
    sg13g2_a21oi_2 sg13g2_o21ai_1 sg13g2_mux2_2 sg13g2_xor2_1
}
set flop      [$db findMaster sg13g2_sdfrbpq_1]
set tie_low   [$db findMaster sg13g2_tielo]
set tie_high  [$db findMaster sg13g2_tiehi]

proc master_area { master } {
    return [expr { [$master getWidth] * [$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2 }]
}

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
        set cell_area [expr { $cell_area + [master_area $master] }]
    }
}
# The share is of the routed cell area, which the floorplan's growth from
# placement to routing foretells.
set share      $::env(SPARE_AREA_SHARE)
set routed     [expr { $cell_area * $::env(PLACED_AREA_GROWTH) }]
set group_area [expr { $share * $routed / (1.0 - $share) / [llength $points] }]

# A cell placed inside a region joins its group, so that the legalizer keeps
# it there even where the region is exclusive.
proc place_near { inst x y } {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach group [[ord::get_db_block] getGroups] {
        set region [$group getRegion]
        if { $region eq "NULL" } { continue }
        foreach box [$region getBoundaries] {
            if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
                $group addInst $inst
                return
            }
        }
    }
}

proc tie_inputs { inst tie_master name } {
    set block [ord::get_db_block]
    # The net takes a name apart from the cell's, since a netlist reader
    # refuses a cell and a net of one name.
    set tie   [odb::dbInst_create $block $tie_master ${name}_tie]
    set net   [odb::dbNet_create $block ${name}_tie_net]
    [$tie findITerm [expr { [$tie_master getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO" }]] connect $net
    place_near $tie {*}[$inst getLocation]
    $tie setDoNotTouch 1
    return $net
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

set spare_area   0.0
set count        0
set count_groups 0
foreach point $points {
    lassign $point group x y

    # The flop stays free of dont_touch, which would stop the clock tree
    # builder; its clock is tied, so no tree reaches it.
    set inst [odb::dbInst_create $block $flop ${group}_flop]
    place_near $inst $x $y
    set low  [tie_inputs $inst $tie_low ${group}_flop_low]
    set high [tie_inputs $inst $tie_high ${group}_flop_high]
    foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] } { continue }
        $iterm connect [expr { [[$iterm getMTerm] getName] eq "RESET_B" ? $high : $low }]
    }
    set area [expr { [master_area $flop] + 2 * [master_area $tie_low] }]
    incr count

    # A gate is added while it brings the groups so far nearer their share,
    # so the total stays within half a gate of it.
    set index 0
    set due [expr { ($count_groups + 1) * $group_area - $spare_area }]
    while 1 {
        set kind   [lindex $kinds [expr { $index % [llength $kinds] }]]
        set master [$db findMaster $kind]
        if { $area + ([master_area $master] + [master_area $tie_low]) / 2.0 > $due } { break }
        set name   ${group}_[string range $kind 7 end]_$index
        set inst   [odb::dbInst_create $block $master $name]
        place_near $inst $x $y
        set low [tie_inputs $inst $tie_low $name]
        foreach iterm [$inst getITerms] {
            if { [$iterm isInputSignal] } { $iterm connect $low }
        }
        $inst setDoNotTouch 1
        set area [expr { $area + [master_area $master] + [master_area $tie_low] }]
        incr count
        incr index
    }
    set spare_area [expr { $spare_area + $area }]
    incr count_groups
}

puts [format "Spare cells: %d cells in %d groups, %.0f um2, %.2f%% of the %.0f um2 foretold at routing" \
    $count [llength $points] $spare_area \
    [expr { 100.0 * $spare_area / ($routed + $spare_area) }] [expr { $routed + $spare_area }]]
