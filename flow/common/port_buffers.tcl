# -----------------------------------------------------------------------------
# port_buffers.tcl    A kept buffer at every port that switches
# -----------------------------------------------------------------------------

# The port buffering step ran before the scan chains were stitched, and it
# leaves clock ports alone, so those ports get their buffer here. A clock
# port that reaches registers directly gets the root buffer of its tree
# instead. Every port buffer is then kept, because repair would otherwise
# size it away or turn it into a pair of inverters.
set block  [ord::get_db_block]
set db     [ord::get_db]
set master [$db findMaster sg13g2_buf_4]

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

proc drives_registers { net } {
    foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] } { return 1 }
    }
    return 0
}

proc lone_buffer { net bterm } {
    set others {}
    foreach iterm [$net getITerms] {
        lappend others [$iterm getInst]
    }
    if { [llength $others] == 1 && [llength [$net getBTerms]] == 1 \
            && [regexp {^sg13g2_buf_} [[[lindex $others 0] getMaster] getName]] } {
        return [lindex $others 0]
    }
    return ""
}

set added 0
set kept  0
foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } { continue }
    set net [$bterm getNet]
    if { $net eq "NULL" || [llength [$net getITerms]] == 0 } { continue }
    if { [$bterm getName] in $clock_ports && [drives_registers $net] } { continue }
    set buffer [lone_buffer $net $bterm]
    if { $buffer eq "" } {
        set name   [string map {[ _ ] _} [$bterm getName]]
        set buffer [odb::dbInst_create $block $master ${name}_port_buffer]
        set inner  [odb::dbNet_create $block ${name}_port]
        if { [$bterm getIoType] eq "INPUT" } {
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $inner
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $inner
        } else {
            $bterm disconnect
            $bterm connect $inner
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $inner
        }
        set box [$bterm getBBox]
        $buffer setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
        $buffer setPlacementStatus PLACED
        incr added
    }
    $buffer setDoNotTouch 1
    incr kept
}
puts "Port buffers: $added added, $kept kept"

# Delay cells that a level put behind its ports are kept too
foreach inst [$block getInsts] {
    if { [string match *_hold_delay [$inst getName]] } { $inst setDoNotTouch 1 }
}
