# -----------------------------------------------------------------------------
# pins.tcl    Partition pins by interface
# -----------------------------------------------------------------------------

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set die        [$block getDieArea]
set die_width  [expr { [$die xMax] / double($dbu) }]
set die_height [expr { [$die yMax] / double($dbu) }]

# Pins stand on every seventh Metal3 track, so the top's wires can reach
# them with room to spare.
set layer      Metal3
set grid       [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
set ::track    [expr { ([lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]) / double($dbu) }]
set pitch      [expr { 7 * $::track }]
set inset      24.0

proc on_track { y } {
    return [expr { round($y / $::track) * $::track }]
}

# Bus bits in order, lowest first.
proc port_bits { pattern } {
    set block [ord::get_db_block]
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if { [string match $pattern $name] } {
            regexp {\[(\d+)\]$} $name -> index
            if { ![info exists index] } { set index 0 }
            lappend bits [list $index $name]
            unset index
        }
    }
    return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

proc place_column { names layer x y_start step } {
    set y $y_start
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set y [expr { $y + $step }]
    }
    return $y
}

# -----------------------------------------------------------------------------
# West, centred: AFE sample ports
# -----------------------------------------------------------------------------

set afe [concat [port_bits afe_rx_data*] [port_bits afe_rx_valid] [port_bits afe_tx_data*] [port_bits afe_tx_req]]
set afe_start [on_track [expr { ($die_height - ([llength $afe] - 1) * $pitch) / 2.0 }]]
place_column $afe $layer 0 $afe_start $pitch

# -----------------------------------------------------------------------------
# North, east corner: data bits, register bus, BIST and scan
# -----------------------------------------------------------------------------

# In every orientation that the top uses, this corner lies against the
# channel that faces the pair's region (or the die margin beside it), so
# that these wires stay out of the centre channel. They stand on Metal2,
# the vertical layer, on every seventh column of the cells' grid.
set column_layer Metal2
set column_grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $column_layer]]
set ::column     [expr { ([lindex [$column_grid getGridX] 1] - [lindex [$column_grid getGridX] 0]) / double($dbu) }]
set column_pitch [expr { 7 * $::column }]

proc on_column { x } {
    return [expr { round($x / $::column) * $::column }]
}

proc place_row { names layer y x_start step } {
    set x $x_start
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set x [expr { $x + $step }]
    }
    return $x
}

set north [concat \
    [port_bits rx_bits*] [port_bits rx_bits_valid] [port_bits tx_bits*] [port_bits tx_bits_req] \
    [port_bits reg_req] [port_bits reg_we] [port_bits reg_addr*] [port_bits reg_wdata*] \
    [port_bits reg_rdata*] [port_bits reg_ack] \
    [port_bits mbist_start] [port_bits mbist_done] [port_bits mbist_fail] \
    [port_bits scan_in*] [port_bits scan_out*] [port_bits scan_en] [port_bits test_mode]]
set north_start [on_column [expr { $die_width - $inset }]]
place_row $north $column_layer $die_height $north_start -$column_pitch

# -----------------------------------------------------------------------------
# East, south corner: timing error
# -----------------------------------------------------------------------------

set ted [concat [port_bits ted_value*] [port_bits ted_valid]]
place_column $ted $layer $die_width [on_track $inset] $pitch

# -----------------------------------------------------------------------------
# East, centred: clock, reset and strap
# -----------------------------------------------------------------------------

set centre [concat [port_bits clk_core] [port_bits rst_core_n] [port_bits cfg_customer]]
set centre_start [on_track [expr { ($die_height - 2 * 4 * $pitch) / 2.0 }]]
place_column $centre $layer $die_width $centre_start [expr { 4 * $pitch }]

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } { continue }
    if { [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} } { lappend unplaced [$bterm getName] }
}
if { [llength $unplaced] } {
    utl::error FLW 903 "Pins with no planned place: [join $unplaced {, }]"
}
