# -----------------------------------------------------------------------------
# supply_pins.tcl    Keep-out clearance and supply taps
# -----------------------------------------------------------------------------

source $::env(FLOW_LEVEL_DIR)/geometry.tcl

set block [ord::get_db_block]
set dbu   $geometry_dbu
lassign [lmap value $keep_out_box { expr { round($value * $dbu) } }] keep_left keep_bottom keep_right keep_top

# -----------------------------------------------------------------------------
# Keep-out: no straps
# -----------------------------------------------------------------------------

# The keep-out lies at the die's corner, so a strap that enters it keeps at
# most a piece to its west and a piece to its south. Vias inside go.
set clipped 0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        set inside {}
        foreach box [$swire getWires] {
            if { [$box xMax] > $keep_left && [$box yMax] > $keep_bottom } { lappend inside $box }
        }
        foreach box $inside {
            if { ![$box isVia] } {
                set layer [$box getTechLayer]
                set shape [$box getWireShapeType]
                set pieces {}
                # A west piece under the layer's minimum width is left out,
                # and the south piece then keeps the strap's whole width.
                set south_left [expr { max([$box xMin], $keep_left) }]
                if { [$box xMin] < $keep_left } {
                    if { $keep_left - [$box xMin] >= [$layer getWidth] } {
                        lappend pieces [list [$box xMin] [$box yMin] $keep_left [$box yMax]]
                    } else {
                        set south_left [$box xMin]
                    }
                }
                if { [$box yMin] < $keep_bottom } {
                    lappend pieces [list $south_left [$box yMin] [$box xMax] $keep_bottom]
                }
                foreach piece $pieces {
                    odb::dbSBox_create $swire $layer {*}$piece $shape
                }
            }
            odb::dbSBox_destroy $box
            incr clipped
        }
    }
}
puts "Keep-out: $clipped supply shapes clipped"

# The router keeps signal wires out of the keep-out on every signal layer.
set obstructed {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] $keep_left $keep_bottom $keep_right $keep_top
    lappend obstructed $name
}
puts "Keep-out: routing obstructions on [join $obstructed {, }]"

# -----------------------------------------------------------------------------
# Taps: three on each edge rail
# -----------------------------------------------------------------------------

# Supply enters only at the taps, so every other pin shape of the grid goes.
set layer     [[ord::get_db_tech] findLayer TopMetal2]
set tap_width [expr { round(20.0 * $dbu) }]
set north_span [expr { $die_width - $keep_out }]
foreach name {VDD VSS} {
    set net   [$block findNet $name]
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }

    # Edge rails are the lowest and the highest TopMetal2 shapes of the net.
    set rails {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if { ![$box isVia] && [$box getTechLayer] eq $layer } { lappend rails [list [$box yMin] [$box yMax]] }
        }
    }
    set rails [lsort -integer -index 0 $rails]
    lassign [lindex $rails 0]   south_bottom south_top
    lassign [lindex $rails end] north_bottom north_top

    foreach k {0 1 2} {
        foreach { x bottom top } [list \
                [expr { ($k + 0.5) / 3.0 * $die_width }]  $south_bottom $south_top \
                [expr { ($k + 0.5) / 3.0 * $north_span }] $north_bottom $north_top] {
            # On the 5 nm drawing grid, as the deck requires of pin shapes
            set centre [expr { round($x * $dbu / 5.0) * 5 }]
            set bpin   [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $layer [expr { $centre - $tap_width / 2 }] $bottom [expr { $centre + $tap_width / 2 }] $top
            $bpin setPlacementStatus FIRM
        }
    }
    puts "Taps: $name at six places on the TopMetal2 edge rails"
}
