# -----------------------------------------------------------------------------
# afe_buffers.tcl    AFE port buffers in the die margin
# -----------------------------------------------------------------------------

source $::env(FLOW_LEVEL_DIR)/geometry.tcl

set block  [ord::get_db_block]
set dbu    $geometry_dbu
set master [$geometry_db findMaster sg13g2_buf_4]
set delay  [$geometry_db findMaster sg13g2_dlygate4sd3_1]

# A partition's clock pin is reached ahead of the top's registers, whose
# mean arrival sets the port budgets, so its transmit samples would leave
# the die too early for the hold budget at the fast corner (-0.093 ns at
# global route, run 06). Each transmit port therefore has a delay cell
# ahead of its buffer, about 0.24 ns at the fast corner and 0.55 ns at the
# slow one, where these ports have over 3 ns to spare.
proc afe_cells { bterm buffer delay } {
    if { [$bterm getIoType] eq "OUTPUT" } {
        return [list $delay $buffer]
    }
    return [list $buffer]
}

# Each AFE port gets a buffer on the row of its strip nearest the port, in
# line with the partition pin, so both of its wires are short straight runs
# on Metal3. The buffers are fixed and kept, so neither placement nor repair
# moves or replaces them, and the port buffering step leaves their nets.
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
    set cells [afe_cells $bterm $master $delay]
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

    # Port side and partition side: the partition pin, then the delay cell
    # of a transmit port, then the buffer, then the port.
    $inner disconnect
    set previous [odb::dbNet_create $block ${port}_inner]
    $inner connect $previous
    set input_port [expr { [$bterm getIoType] eq "INPUT" }]
    set index 0
    foreach cell $cells {
        set name [expr { $cell eq $master ? "${port}_buffer" : "${port}_delay" }]
        set inst [odb::dbInst_create $block $cell $name]
        set last [expr { $index == [llength $cells] - 1 }]
        set next [expr { $last ? $net : [odb::dbNet_create $block ${port}_between] }]
        if { $input_port } {
            [$inst findITerm A] connect $net
            [$inst findITerm X] connect $previous
        } else {
            [$inst findITerm A] connect $previous
            [$inst findITerm X] connect $next
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        [$block findGroup ${partition}_afe] addInst $inst
        $previous setDoNotTouch 1
        set x [expr { $x + [$cell getWidth] + [[$row getSite] getWidth] }]
        if { !$last } { set previous $next }
        incr index
    }
    $net setDoNotTouch 1
    incr placed
}
puts "AFE port buffers: $placed in the die margin"
