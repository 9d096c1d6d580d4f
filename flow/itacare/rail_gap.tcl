# -----------------------------------------------------------------------------
# rail_gap.tcl    Edge rail pairs 5 um apart, on the routed database
# -----------------------------------------------------------------------------

# The power grid draws each pair of TopMetal2 edge rails 2 um apart
# (pdn.tcl), and the top is placed and routed on that grid. Before metal
# fill, this stage moves the outer rail of each pair, the one nearer the die
# edge, towards the edge with its TopVia2 vias and its taps, until the gap
# is rail_gap: rule TM2.bR asks 5 um of space beside a TopMetal2 line wider
# than 5 um over a run of more than 50 um. The TopMetal1 straps and stubs
# under an outer rail run from the die edge to its far side, so its vias
# still land on TopMetal1 of their own net; the stage checks each of them
# and stops if one does not. The inner rail's stubs end at its far side,
# which is why it stays. No cell, signal wire or other supply shape
# changes.

set rail_gap 5.00

set block      [ord::get_db_block]
set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
set gap        [expr { round($rail_gap * $dbu) }]
set die        [$block getDieArea]

proc um { value } { return [format %.3f [expr { $value / double([[ord::get_db_tech] getDbUnitsPerMicron]) }]] }

# A via's layers: blocks hold the grid's generated vias, the technology the rest.
proc via_of { box } {
    set via [$box getBlockVia]
    if { $via eq "NULL" } { set via [$box getTechVia] }
    return $via
}

# -----------------------------------------------------------------------------
# Edge rails: each net's lowest and highest TopMetal2 stripe
# -----------------------------------------------------------------------------

set rails {}
foreach name {VDD VSS} {
    set stripes {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if { ![$box isVia] && [$box getTechLayer] eq $top_metal2 } {
                lappend stripes [list [$box yMin] $box $swire]
            }
        }
    }
    if { [llength $stripes] < 2 } {
        utl::error FLW 950 "$name has [llength $stripes] TopMetal2 stripes; its two edge rails are not there."
    }
    set stripes [lsort -integer -index 0 $stripes]
    dict set rails south $name [lrange [lindex $stripes 0] 1 2]
    dict set rails north $name [lrange [lindex $stripes end] 1 2]
}

# -----------------------------------------------------------------------------
# The move of each rail
# -----------------------------------------------------------------------------

# Each edge's two rails must share their span. The outer rail is the lower
# on the south edge and the upper on the north edge, and it moves outwards
# by the whole missing space.
set moves {}
foreach edge {south north} {
    lassign [dict get $rails $edge VDD] vdd_box
    lassign [dict get $rails $edge VSS] vss_box
    if { [$vdd_box xMin] != [$vss_box xMin] || [$vdd_box xMax] != [$vss_box xMax] } {
        utl::error FLW 951 "The $edge rails do not share their span."
    }
    if { [$vdd_box yMin] < [$vss_box yMin] } {
        set lower VDD; set upper VSS; set lower_box $vdd_box; set upper_box $vss_box
    } else {
        set lower VSS; set upper VDD; set lower_box $vss_box; set upper_box $vdd_box
    }
    set old_gap [expr { [$upper_box yMin] - [$lower_box yMax] }]
    if { $old_gap <= 0 } {
        utl::error FLW 952 "The $edge rails overlap."
    }
    set missing [expr { $gap - $old_gap }]
    if { $missing <= 0 } {
        puts "Rail gap: $edge rails already [um $old_gap] um apart"
        continue
    }
    if { $missing % 5 != 0 } {
        utl::error FLW 953 "The $edge rail would leave the 5 nm grid: [um $missing] um to move."
    }
    if { $edge eq "south" } {
        set outer $lower; set dy [expr { -$missing }]
        set inside [expr { [$lower_box yMin] + $dy >= [$die yMin] }]
    } else {
        set outer $upper; set dy $missing
        set inside [expr { [$upper_box yMax] + $dy <= [$die yMax] }]
    }
    if { !$inside } {
        utl::error FLW 954 "The $edge $outer rail would leave the die."
    }
    lappend moves [list $edge $outer $dy]
    puts "Rail gap: $edge rails [um $old_gap] um apart; $outer moves [um $dy] um"
}

# -----------------------------------------------------------------------------
# Rails, vias and taps moved
# -----------------------------------------------------------------------------

foreach move $moves {
    lassign $move edge name dy
    lassign [dict get $rails $edge $name] rail swire
    set bottom [$rail yMin]
    set top    [$rail yMax]
    set net    [$block findNet $name]

    # TopVia2 vias inside the rail
    set vias {}
    foreach box [$swire getWires] {
        if { [$box isVia] && [[via_of $box] getTopLayer] eq $top_metal2 && [$box yMin] >= $bottom && [$box yMax] <= $top } {
            lappend vias $box
        }
    }
    if { [llength $vias] == 0 } {
        utl::error FLW 955 "The $edge $name rail has no TopVia2 via."
    }

    # TopMetal1 supply shapes of the net, which the moved vias must land on
    set landing {}
    foreach other [$net getSWires] {
        foreach box [$other getWires] {
            if { ![$box isVia] && [$box getTechLayer] eq $top_metal1 } {
                lappend landing [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    odb::dbSBox_create $swire $top_metal2 [$rail xMin] [expr { $bottom + $dy }] [$rail xMax] [expr { $top + $dy }] \
        [$rail getWireShapeType]
    odb::dbSBox_destroy $rail

    foreach box $vias {
        lassign [$box getViaXY] x y
        set y        [expr { $y + $dy }]
        set y_bottom [expr { [$box yMin] + $dy }]
        set y_top    [expr { [$box yMax] + $dy }]
        set landed 0
        foreach shape $landing {
            lassign $shape x0 y0 x1 y1
            if { $x0 <= [$box xMin] && [$box xMax] <= $x1 && $y0 <= $y_bottom && $y_top <= $y1 } { set landed 1; break }
        }
        if { !$landed } {
            utl::error FLW 956 "A TopVia2 via of the $edge $name rail at ([um $x], [um $y]) would land on no TopMetal1 of $name."
        }
        set via [$box getBlockVia]
        if { $via eq "NULL" } { set via [$box getTechVia] }
        odb::dbSBox_create $swire $via $x $y [$box getWireShapeType]
        odb::dbSBox_destroy $box
    }

    # Taps on the rail
    set taps 0
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        set boxes [$bpin getBoxes]
        if { [llength $boxes] != 1 } { continue }
        set box [lindex $boxes 0]
        if { [$box getTechLayer] ne $top_metal2 || [$box yMin] != $bottom || [$box yMax] != $top } { continue }
        set x0 [$box xMin]
        set x1 [$box xMax]
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set moved [odb::dbBPin_create $bterm]
        odb::dbBox_create $moved $top_metal2 $x0 [expr { $bottom + $dy }] $x1 [expr { $top + $dy }]
        $moved setPlacementStatus $status
        incr taps
    }
    if { $taps != 3 } {
        utl::error FLW 957 "The $edge $name rail holds $taps taps, not 3."
    }
    puts "Rail gap: $edge $name rail now [um [expr { $bottom + $dy }]] to [um [expr { $top + $dy }]] um, with [llength $vias] TopVia2 vias and $taps taps"
}
