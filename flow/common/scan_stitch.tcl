# -----------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains stitched by placement
# -----------------------------------------------------------------------------

set block       [ord::get_db_block]
set db          [ord::get_db]
set chain_limit $::env(SCAN_CHAIN_LIMIT)

# -----------------------------------------------------------------------------
# Chains of this level
# -----------------------------------------------------------------------------

# Each scan_in bit that reaches no hardened block, through port buffers
# too, starts a chain of this level; the others pass through to the
# partitions' own chains.
proc reaches_block { net } {
    set waiting [list $net]
    while { [llength $waiting] } {
        set waiting [lassign $waiting net]
        foreach iterm [$net getITerms] {
            if { ![$iterm isInputSignal] } { continue }
            set inst [$iterm getInst]
            if { [[$inst getMaster] isBlock] } { return 1 }
            if { [regexp {^sg13g2_buf_} [[$inst getMaster] getName]] } {
                lappend waiting [[$inst findITerm X] getNet]
            }
        }
    }
    return 0
}

set chain_ports {}
foreach bterm [$block getBTerms] {
    if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } { continue }
    set net [$bterm getNet]
    if { $net eq "NULL" || ![reaches_block $net] } { lappend chain_ports $index }
}
set chain_ports [lsort -integer $chain_ports]
set chain_count [llength $chain_ports]
if { $chain_count == 0 } {
    utl::error FLW 925 "No scan_in bit is free for a chain of this level."
}

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

proc scan_net_of { iterm name } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc scan_port_net { port } {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if { $bterm eq "NULL" } {
        utl::error FLW 920 "The design has no port $port."
    }
    set net [$bterm getNet]
    if { $net eq "NULL" } {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

# The functional clock that reaches a register: a clock port, or the output
# of a clock mux. Buffers, inverters and clock gates are passed through.
proc scan_clock_domain { inst } {
    set net [[$inst findITerm CLK] getNet]
    while { $net ne "NULL" } {
        foreach bterm [$net getBTerms] {
            if { [$bterm getIoType] eq "INPUT" } { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if { [$iterm isOutputSignal] } { set driver $iterm }
        }
        if { $driver eq "" } { return "unclocked" }
        set cell   [$driver getInst]
        set master [[$cell getMaster] getName]
        switch -glob -- $master {
            sg13g2_tie*   { return "unclocked" }
            sg13g2_slgcp* -
            sg13g2_lgcp*  { set net [[$cell findITerm CLK] getNet] }
            sg13g2_buf*   -
            sg13g2_inv*   { set net [[$cell findITerm A] getNet] }
            default       { return [$cell getName] }
        }
    }
    return "unclocked"
}

proc scan_centre { inst } {
    set box [$inst getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# -----------------------------------------------------------------------------
# Registers by clock domain
# -----------------------------------------------------------------------------

set domains [dict create]
foreach inst [$block getInsts] {
    if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } { continue }
    dict lappend domains [scan_clock_domain $inst] $inst
}
set register_count 0
dict for { domain insts } $domains {
    incr register_count [llength $insts]
}
if { [dict exists $domains unclocked] } {
    utl::warn FLW 924 "[llength [dict get $domains unclocked]] scan registers have a constant clock; they form a domain of their own."
}
if { $register_count == 0 } {
    utl::error FLW 921 "No scan registers to stitch."
}
if { $register_count > $chain_count * $chain_limit } {
    utl::error FLW 922 "$register_count registers do not fit $chain_count chains of $chain_limit."
}

# -----------------------------------------------------------------------------
# Order by place
# -----------------------------------------------------------------------------

# Each domain is walked in horizontal strips, west to east and back, and the
# domains follow one another, largest first. The walk is then cut into equal
# chains, so a chain changes domain at most where two domains meet.
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set walk {}
set sizes {}
dict for { domain insts } $domains {
    lappend sizes [list [llength $insts] $domain]
}
foreach size [lsort -integer -decreasing -index 0 $sizes] {
    set domain [lindex $size 1]
    set insts  [dict get $domains $domain]
    set strips [expr { max(1, int(round(sqrt([llength $insts] / 20.0)))) }]
    set strip_height [expr { double([$core dy]) / $strips }]
    set rows {}
    foreach inst $insts {
        lassign [scan_centre $inst] x y
        set strip [expr { min($strips - 1, int(($y - [$core yMin]) / $strip_height)) }]
        set key   [expr { $strip % 2 ? -$x : $x }]
        lappend rows [list $strip $key $inst $domain]
    }
    foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
        lappend walk [lrange $row 2 3]
    }
}

set chain_length [expr { int(ceil(double([llength $walk]) / $chain_count)) }]
set chains {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
    lappend chains [lrange $walk [expr { $chain * $chain_length }] [expr { ($chain + 1) * $chain_length - 1 }]]
}

# A chain that ends on a synchronizer's first stage would time a path from a
# metastable register to a port, and one that ends on a register without a
# reset leaves its scan output unknown after reset. The last register that
# is neither moves to the end of its chain.
proc scan_has_reset { inst } {
    set iterm [$inst findITerm RESET_B]
    if { $iterm eq "NULL" } { return 0 }
    set net [$iterm getNet]
    if { $net eq "NULL" } { return 0 }
    foreach other [$net getITerms] {
        if { [string match sg13g2_tie* [[[$other getInst] getMaster] getName]] } { return 0 }
    }
    return 1
}

proc scan_can_end { inst } {
    return [expr { ![regexp {\mstage1\M} [$inst getName]] && [scan_has_reset $inst] }]
}

set ordered {}
foreach chain $chains {
    set last [expr { [llength $chain] - 1 }]
    set end  $last
    while { $end >= 0 && ![scan_can_end [lindex $chain $end 0]] } { incr end -1 }
    if { $end < 0 } {
        utl::error FLW 926 "No register of a chain has a reset and can end it."
    }
    if { $end != $last } {
        set member [lindex $chain $end]
        set chain  [concat [lreplace $chain $end $end] [list $member]]
    }
    lappend ordered $chain
}
set chains $ordered

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------

set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master   [$db findMaster sg13g2_tiehi]
set report       [open $::env(REPORTS_DIR)/scan_chains.txt w]
set lockups      0

for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set members  [lindex $chains $chain]
    set port     [lindex $chain_ports $chain]
    set previous [scan_port_net scan_in\[$port\]]
    set previous_domain ""
    set previous_inst   ""
    puts $report [format "chain %d  scan_in\[%d\] -> scan_out\[%d\]  %d registers" $chain $port $port [llength $members]]

    foreach member $members {
        lassign $member inst domain

        # Lock-up latch, open while the launching clock is low
        if { $previous_domain ne "" && $domain ne $previous_domain } {
            set name  scan_lockup_${chain}_$lockups
            set latch [odb::dbInst_create $block $latch_master $name]
            set tie   [odb::dbInst_create $block $tie_master ${name}_tie]
            set tie_net [odb::dbNet_create $block ${name}_reset_n]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            set previous [odb::dbNet_create $block ${name}_q]
            [$latch findITerm Q] connect $previous
            lassign [scan_centre $previous_inst] x y
            foreach cell [list $latch $tie] {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            puts $report "  lock-up $name  $previous_domain -> $domain"
            incr lockups
        }

        [$inst findITerm SCD] connect $previous
        set previous [scan_net_of [$inst findITerm Q] scan_q_[$inst getId]]
        set previous_domain $domain
        set previous_inst   $inst
        puts $report "  [$inst getName]  $domain"
    }

    # The RTL ties scan_out low; the last register takes the port over.
    set bterm [$block findBTerm scan_out\[$port\]]
    if { $bterm eq "NULL" } {
        utl::error FLW 923 "The design has no port scan_out\[$port\]."
    }
    set old [$bterm getNet]
    if { $old ne "NULL" } {
        $bterm disconnect
        set readers 0
        foreach iterm [$old getITerms] {
            if { [$iterm isInputSignal] } { incr readers }
        }
        if { $readers == 0 && [llength [$old getBTerms]] == 0 } {
            foreach iterm [$old getITerms] {
                if { [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] } {
                    odb::dbInst_destroy [$iterm getInst]
                }
            }
            if { [llength [$old getITerms]] == 0 } { odb::dbNet_destroy $old }
        }
    }
    $bterm connect $previous
}
close $report

puts "Scan: $register_count registers in $chain_count chains of up to $chain_length, $lockups lock-up latches"

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

source $::env(FLOW_COMMON_DIR)/port_buffers.tcl
