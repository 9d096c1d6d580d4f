# -----------------------------------------------------------------------------
# scan_swap.tcl    Replace every flip-flop by its scan twin
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# Scan enable, from the port of that name
set enable_port [$block findBTerm scan_en]
if { $enable_port eq "NULL" } {
    utl::error FLW 910 "The design has no scan_en port."
}
set enable_net [$enable_port getNet]
if { $enable_net eq "NULL" } {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------

set twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# The scan twin has two more pins, so the register is made anew under its
# own name, on its own nets.
set swapped 0
set unmatched {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind   [$master getName]
    if { [dict exists $twins $kind] } {
        set name        [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if { $net ne "NULL" } {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst

        set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $kind]] $name]
        foreach { pin net } $connections {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SCE] connect $enable_net
        $twin setOrient $orient
        $twin setLocation $x $y
        $twin setPlacementStatus $status
        incr swapped
    } elseif { ![$master isBlock] && [$master isSequential] && ![string match sg13g2_sdf* $kind] && ![string match sg13g2_*lgcp* $kind] } {
        lappend unmatched "[$inst getName] ($kind)"
    }
}

# Clock gates that synthesis inferred come with their test enable tied low
set gates {}
foreach inst [$block getInsts] {
    if { [string match sg13g2_*slgcp* [[$inst getMaster] getName]] } { lappend gates $inst }
}
set joined 0
foreach inst $gates {
    set test_enable [$inst findITerm SCE]
    set tie_net [$test_enable getNet]
    if { $tie_net eq $enable_net } { continue }
    $test_enable disconnect
    $test_enable connect $enable_net
    incr joined

    # A tie cell left with no load goes
    if { $tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0 } {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
}

if { [llength $unmatched] } {
    utl::error FLW 912 "Registers without a scan twin: [join [lrange $unmatched 0 9] {, }]"
}
puts "Scan swap: $swapped registers, $joined clock gates joined to scan_en"
