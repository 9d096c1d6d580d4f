# -----------------------------------------------------------------------------
# macros.tcl    SRAM placement in the partition
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr { [$core xMin] / double($dbu) }]
set core_right  [expr { [$core xMax] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_top    [expr { [$core yMax] / double($dbu) }]

# -----------------------------------------------------------------------------
# Memories by master and owner
# -----------------------------------------------------------------------------

set echo_coef    {}
set echo_history {}
set feedback     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } { continue }
    set name [$inst getName]
    switch -glob -- "[$master getName] $name" {
        "RM_IHPSG13_2P_256x16* *u_echo*" { lappend echo_history $inst }
        "RM_IHPSG13_2P_256x32* *u_echo*" { lappend echo_coef $inst }
        "RM_IHPSG13_2P_256x32* *u_fbf*"  { lappend feedback $inst }
        default { utl::error FLW 901 "No place is planned for the macro $name." }
    }
}
foreach { role list } [list "echo history" $echo_history "echo coefficients" $echo_coef "feedback coefficients" $feedback] {
    if { [llength $list] != 1 } {
        utl::error FLW 902 "Expected one $role SRAM, found [llength $list]."
    }
}

proc macro_width { inst } {
    set master [$inst getMaster]
    return [expr { [$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc macro_height { inst } {
    set master [$inst getMaster]
    return [expr { [$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc fix_macro { inst x y orientation } {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "Macro %-40s at (%8.2f, %8.2f) %s" [$inst getName] $x $y $orientation]
}

# A TopMetal1 strap that spans both the SRAM grid's Metal5 (2 um beyond the
# macro) and the rows (8 um beyond it) gets the SRAM's vias and the rails'
# via stacks side by side, which breaks the TopVia1 spacing rule. An edge
# with rows beside it is moved by whole sites until no strap centre lies
# within 1.5 to 8.5 um outside it.
set ::strap_centres {}
set strap_first [expr { $core_left + $::env(STRAP_OFFSET) }]
for { set centre $strap_first } { $centre < $core_right } { set centre [expr { $centre + $::env(STRAP_PITCH) / 2.0 }] } {
    lappend ::strap_centres $centre
}

proc edges_clear { edges } {
    foreach edge $edges {
        lassign $edge x side
        foreach centre $::strap_centres {
            set outside [expr { $side eq "right" ? $centre - $x : $x - $centre }]
            if { $outside > 1.5 && $outside < 8.5 } { return 0 }
        }
    }
    return 1
}

proc clear_shift { edges } {
    for { set step 0 } { $step <= 40 } { incr step } {
        foreach shift [list [expr { $step * 0.48 }] [expr { -$step * 0.48 }]] {
            set moved [lmap edge $edges { list [expr { [lindex $edge 0] + $shift }] [lindex $edge 1] }]
            if { [edges_clear $moved] } { return $shift }
        }
    }
    utl::error FLW 903 "No macro position clear of the TopMetal1 straps within 19.2 um."
}

# -----------------------------------------------------------------------------
# North edge: echo history and coefficients, pins facing south
# -----------------------------------------------------------------------------

# The gap between the two north macros matches the row halo on both sides,
# so no row piece is left between them.
set gap         16.0
set north_width [expr { [macro_width $echo_history] + $gap + [macro_width $echo_coef] }]
set north_left  [expr { $core_left + round(($core_right - $core_left - $north_width) / 2.0) }]
set north_left  [expr { $north_left + [clear_shift [list [list $north_left left] [list [expr { $north_left + $north_width }] right]]] }]
set north_y     [expr { $core_top - [macro_height $echo_coef] }]

fix_macro $echo_history $north_left $north_y R0
fix_macro $echo_coef [expr { $north_left + [macro_width $echo_history] + $gap }] $north_y R0

# -----------------------------------------------------------------------------
# South edge: feedback coefficients, mirrored so that the pins face north
# -----------------------------------------------------------------------------

set south_left [expr { $core_left + round(($core_right - $core_left - [macro_width $feedback]) / 2.0) }]
set south_left [expr { $south_left + [clear_shift [list [list $south_left left] [list [expr { $south_left + [macro_width $feedback] }] right]]] }]
fix_macro $feedback $south_left $core_bottom MX
