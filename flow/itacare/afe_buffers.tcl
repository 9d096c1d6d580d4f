# -----------------------------------------------------------------------------
# afe_buffers.tcl    AFE port buffers in the die margin
# -----------------------------------------------------------------------------

source $::env(FLOW_LEVEL_DIR)/geometry.tcl

set block  [ord::get_db_block]
set dbu    $geometry_dbu
set master [$geometry_db findMaster sg13g2_buf_4]
set tx_delay [$geometry_db findMaster sg13g2_dlygate4sd3_1]
set rx_delay [$geometry_db findMaster sg13g2_dlygate4sd2_1]

# The partitions' registers are clocked on either side of the top's mean
# arrival, which sets the port budgets, so each AFE port has a delay cell
# beside its buffer for the hold budget at the fast corner. Transmit samples
# left the die up to 0.093 ns too early at global route (run 06), and
# receive samples reached u_trx_c0 0.020 ns too early in test mode, where
# the host registers join the mean. The transmit cell adds about 0.24 ns at
# the fast corner and 0.55 ns at the slow one, the receive cell about 0.13
# and 0.30 ns; these ports have over 2.5 ns of setup slack at the top.
proc afe_cells { bterm buffer tx_delay rx_delay } {
    if { [$bterm getIoType] eq "OUTPUT" } {
        return [list $tx_delay $buffer]
    }
    return [list $buffer $rx_delay]
}

set rows [dict create]
foreach row [$block getRows] {
    if { [regexp {^(u_trx_\w+)_row_} [$row getName] -> owner] } {
        dict lappend rows $owner $row
    }
}

set used   [dict create]
set placed 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if { ![regexp {^afe_([nc][01])_} $port -> pair] } { continue }
    # Names without brackets, which parasitics readers take apart
    set stem [string map {[ _ ] {}} $port]
    set net [$bterm getNet]
    if { $net eq "NULL" } { continue }
    set partition u_trx_$pair
    set inner ""
    foreach iterm [$net getITerms] {
        if { [[$iterm getInst] getName] eq $partition } { set inner $iterm }
    }
    if { $inner eq "" } {
        utl::error FLW 945 "$port does not reach $partition."
    }
    set pin [$inner getBBox]
    set y   [expr { ([$pin yMin] + [$pin yMax]) / 2 }]

    # Nearest row of the strip with room, then the next free site along it
    # from the side of the die edge
    set cells [afe_cells $bterm $master $tx_delay $rx_delay]
    set ranked {}
    foreach row [dict get $rows $partition] {
        set box [$row getBBox]
        lappend ranked [list [expr { abs(([$box yMin] + [$box yMax]) / 2 - $y) }] $row]
    }
    set row ""
    foreach candidate [lsort -integer -index 0 $ranked] {
        set try   [lindex $candidate 1]
        set box   [$try getBBox]
        set width 0
        foreach cell $cells {
            incr width [expr { [$cell getWidth] + [[$try getSite] getWidth] }]
        }
        set key   [$try getName]
        set taken [expr { [dict exists $used $key] ? [dict get $used $key] : 0 }]
        if { $taken + $width <= [$box dx] } {
            set row $try
            break
        }
    }
    if { $row eq "" } {
        utl::error FLW 946 "The AFE strip of $partition has no room for the buffer of $port."
    }
    set west [expr { [$box xMin] < [[$block getDieArea] xMax] / 2 }]
    if { $west } {
        set x [expr { [$box xMin] + $taken }]
    } else {
        set x [expr { [$box xMax] - $taken - $width }]
    }
    dict set used $key [expr { $taken + $width }]

    # From the partition pin to the port: the delay cell, then the buffer of
    # a transmit port; the buffer, then the delay cell of a receive port.
    $inner disconnect
    set partition_net [odb::dbNet_create $block ${stem}_inner]
    $inner connect $partition_net
    set output_port [expr { [$bterm getIoType] eq "OUTPUT" }]
    set chain [expr { $output_port ? [list $partition_net ${stem}_between $net] : [list $net ${stem}_between $partition_net] }]
    set from  [lindex $chain 0]
    set index 0
    foreach cell $cells {
        set name [expr { $cell eq $master ? "${stem}_buffer" : "${stem}_delay" }]
        set inst [odb::dbInst_create $block $cell $name]
        set last [expr { $index == [llength $cells] - 1 }]
        set to   [expr { $last ? [lindex $chain end] : [odb::dbNet_create $block [lindex $chain 1]] }]
        [$inst findITerm A] connect $from
        [$inst findITerm X] connect $to
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        [$block findGroup ${partition}_afe] addInst $inst
        $from setDoNotTouch 1
        set x [expr { $x + [$cell getWidth] + [[$row getSite] getWidth] }]
        set from $to
        incr index
    }
    $from setDoNotTouch 1
    $net setDoNotTouch 1
    incr placed
}
puts "AFE port buffers: $placed in the die margin"
