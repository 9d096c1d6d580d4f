# -----------------------------------------------------------------------------
# pins.tcl    Top-level pins by interface
# -----------------------------------------------------------------------------

source $::env(FLOW_LEVEL_DIR)/geometry.tcl

set block [ord::get_db_block]
set dbu   $geometry_dbu

# Bus bits in order, lowest first.
proc port_bits { pattern } {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if { [string match $pattern $name] } {
            set index 0
            regexp {\[(\d+)\]$} $name -> index
            lappend bits [list $index $name]
        }
    }
    return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

proc place_row { names layer x_start y step } {
    set x $x_start
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set x [expr { $x + $step }]
    }
    return $x
}

# -----------------------------------------------------------------------------
# AFE ports at their partition's AFE pins
# -----------------------------------------------------------------------------

# Each top port stands on the die edge level with the partition pin that it
# feeds, so its wire is a straight run across the edge margin.
set afe_ports {afe_rx_data afe_rx_valid afe_tx_data afe_tx_req}
foreach { partition prefix } {u_trx_n0 afe_n0 u_trx_n1 afe_n1 u_trx_c0 afe_c0 u_trx_c1 afe_c1} {
    set inst [$block findInst $partition]
    foreach port $afe_ports {
        foreach name [port_bits ${prefix}_[string range $port 4 end]*] {
            set inner "afe_[string range $name [string length ${prefix}_] end]"
            set box   [[$inst findITerm $inner] getBBox]
            set x     [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
            set y     [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
            set edge_x [expr { $x < $die_width / 2.0 ? 0 : $die_width }]
            place_pin -pin_name $name -layer Metal3 -location [list $edge_x $y] -force_to_die_boundary
        }
    }
}

# -----------------------------------------------------------------------------
# North edge, at the keep-out: clock and phase command
# -----------------------------------------------------------------------------

# The synthesizer sits in the keep-out, so its clock and phase command cross
# the north edge just west of it.
set north [concat [port_bits clk_core] [port_bits phase_valid] [port_bits phase_cmd*]]
set north_pitch 2.52
set north_start [expr { $die_width - $keep_out - 20.0 - ([llength $north] - 1) * $north_pitch }]
place_row $north Metal4 $north_start $die_height $north_pitch

# -----------------------------------------------------------------------------
# South edge, under the southwest region: host, scan and test
# -----------------------------------------------------------------------------

set south [concat \
    [port_bits clk_host] [port_bits rst_host_n] \
    [port_bits host_req] [port_bits host_we] [port_bits host_addr*] [port_bits host_wdata*] \
    [port_bits host_rdata*] [port_bits host_ack] \
    [port_bits clk_scan] [port_bits scan_en] [port_bits test_mode] [port_bits scan_in*] [port_bits scan_out*] \
    [port_bits rst_core_n]]
set south_pitch 2.52
lassign [dict get $regions southwest] region_left region_bottom region_right region_top
set south_start [expr { $region_right - 40.0 - ([llength $south] - 1) * $south_pitch }]
place_row $south Metal4 $south_start 0 $south_pitch

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } { continue }
    if { [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} } { lappend unplaced [$bterm getName] }
}
if { [llength $unplaced] } {
    utl::error FLW 943 "Pins with no planned place: [join $unplaced {, }]"
}
