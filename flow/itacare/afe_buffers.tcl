# -----------------------------------------------------------------------------
# afe_buffers.tcl    AFE port buffers in the die margin
# -----------------------------------------------------------------------------

source $::env(FLOW_LEVEL_DIR)/geometry.tcl

set block  [ord::get_db_block]
set dbu    $geometry_dbu
set master [$geometry_db findMaster sg13g2_buf_4]
set width  [$master getWidth]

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

    # Nearest row of the strip, then the next free site along it from the
    # side of the die edge
    set best ""
    foreach row [dict get $rows $partition] {
        set box [$row getBBox]
        set distance [expr { abs(([$box yMin] + [$box yMax]) / 2 - $y) }]
        if { $best eq "" || $distance < [lindex $best 0] } { set best [list $distance $row] }
    }
    set row  [lindex $best 1]
    set box  [$row getBBox]
    set west [expr { [$box xMin] < [[$block getDieArea] xMax] / 2 }]
    set key  [$row getName]
    set taken [expr { [dict exists $used $key] ? [dict get $used $key] : 0 }]
    if { $west } {
        set x [expr { [$box xMin] + $taken }]
    } else {
        set x [expr { [$box xMax] - $taken - $width }]
    }
    if { $x < [$box xMin] || $x + $width > [$box xMax] } {
        utl::error FLW 946 "The AFE strip of $partition has no room for the buffer of $port."
    }
    dict set used $key [expr { $taken + $width + [[$row getSite] getWidth] }]

    # Port side and partition side of the buffer
    set buffer [odb::dbInst_create $block $master ${port}_buffer]
    set inner_net [odb::dbNet_create $block ${port}_inner]
    set input  [$buffer findITerm A]
    set output [$buffer findITerm X]
    $inner disconnect
    $inner connect $inner_net
    if { [$bterm getIoType] eq "INPUT" } {
        $input connect $net
        $output connect $inner_net
    } else {
        $input connect $inner_net
        $output connect $net
    }
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x [$box yMin]
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    $inner_net setDoNotTouch 1
    [$block findGroup ${partition}_afe] addInst $buffer
    incr placed
}
puts "AFE port buffers: $placed in the die margin"
