# -----------------------------------------------------------------------------
# clock_tree.tcl    SRAM clocks, trunk rule and repair behind the tree
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Tree nets
# -----------------------------------------------------------------------------

# A tree is walked from its root nets through the cells that the pattern
# names. A leaf net drives a register, latch, clock gate or macro; the nets
# above the leaves form the trunk.
proc tree_walk { roots pattern } {
    set leaves  {}
    set trunk   {}
    set waiting $roots
    set seen    [dict create]
    while { [llength $waiting] } {
        set waiting [lassign $waiting net]
        if { [dict exists $seen [$net getName]] } { continue }
        dict set seen [$net getName] 1
        set sinks 0
        foreach iterm [$net getITerms] {
            if { ![$iterm isInputSignal] } { continue }
            set inst [$iterm getInst]
            if { [regexp $pattern [[$inst getMaster] getName]] } {
                foreach output [$inst getITerms] {
                    if { [$output isOutputSignal] && [$output getNet] ne "NULL" } { lappend waiting [$output getNet] }
                }
            } else {
                incr sinks
            }
        }
        if { $sinks } { lappend leaves $net } else { lappend trunk $net }
    }
    return [list $trunk $leaves]
}

# From the clock ports the walk also passes the test clock muxes, so that
# the trunk rule reaches the trees behind them.
set roots {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if { $bterm ne "NULL" && [$bterm getNet] ne "NULL" } { lappend roots [$bterm getNet] }
    }
}
lassign [tree_walk $roots {^sg13g2_(buf|inv|mux2)_}] trunk leaves

proc net_driver { net } {
    foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } { return $iterm }
    }
    return ""
}

proc fanout { net } {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } { incr count }
    }
    return $count
}

proc centre { box } {
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# -----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# -----------------------------------------------------------------------------

# The tree builder may copy a clock mux into another region, in any drive
# strength. A copy has the same function and inputs that lead, pin by pin
# and through buffers and inverters of the same parity, to the same sources,
# so its tree carries the same clock as the original's.
proc net_source { net } {
    set inversions 0
    while 1 {
        set driver [net_driver $net]
        if { $driver eq "" } {
            return [list [lmap bterm [$net getBTerms] { $bterm getName }] [expr { $inversions % 2 }]]
        }
        set inst [$driver getInst]
        set kind [[$inst getMaster] getName]
        if { ![regexp {^sg13g2_(buf|inv)_} $kind] } {
            return [list [$inst getName]/[[$driver getMTerm] getName] [expr { $inversions % 2 }]]
        }
        if { [string match sg13g2_inv_* $kind] } { incr inversions }
        foreach iterm [$inst getITerms] {
            if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } { set net [$iterm getNet] }
        }
    }
}

proc input_sources { inst } {
    set sources {}
    foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
            lappend sources [[$iterm getMTerm] getName] [net_source [$iterm getNet]]
        }
    }
    return $sources
}

proc clock_copies { net } {
    set driver [net_driver $net]
    if { $driver eq "" } { return [list $net] }
    set original [$driver getInst]
    regsub {_[0-9]+$} [[$original getMaster] getName] {} function
    set sources  [input_sources $original]
    set nets     {}
    foreach inst [[ord::get_db_block] getInsts] {
        regsub {_[0-9]+$} [[$inst getMaster] getName] {} kind
        if { $kind ne $function || [input_sources $inst] ne $sources } { continue }
        foreach iterm [$inst getITerms] {
            if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } { lappend nets [$iterm getNet] }
        }
    }
    return $nets
}

# Each SRAM gets a buffer of its own beside the nearest leaf buffer of the
# tree built on its own clock, fed from that buffer's input, so its clock
# arrives with the registers' and no leaf exceeds the fanout limit.
set by_macro [dict create]
set macro_net [dict create]
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name net_name
    dict lappend by_macro $inst_name $pin_name
    dict set macro_net $inst_name $net_name
}
set hung 0
dict for { inst_name pins } $by_macro {
    set inst  [$block findInst $inst_name]
    set root  [$block findNet [dict get $macro_net $inst_name]]
    lassign [tree_walk [clock_copies $root] {^sg13g2_(buf|inv)_}] own_trunk own_leaves
    set boxes [lmap pin $pins { [$inst findITerm $pin] getBBox }]
    set x [expr { [tcl::mathop::+ {*}[lmap box $boxes { lindex [centre $box] 0 }]] / [llength $boxes] }]
    set y [expr { [tcl::mathop::+ {*}[lmap box $boxes { lindex [centre $box] 1 }]] / [llength $boxes] }]

    set best ""
    foreach leaf $own_leaves {
        set driver [net_driver $leaf]
        if { $driver eq "" } { continue }
        set buffer [$driver getInst]
        if { ![regexp {^sg13g2_buf_} [[$buffer getMaster] getName]] } { continue }
        set input ""
        foreach iterm [$buffer getITerms] {
            if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } { set input [$iterm getNet] }
        }
        if { $input eq "" || [fanout $input] >= 8 } { continue }
        lassign [centre [$buffer getBBox]] bx by
        set distance [expr { hypot($bx - $x, $by - $y) }]
        if { $best eq "" || $distance < [lindex $best 0] } {
            set best [list $distance $buffer $input]
        }
    }
    if { $best eq "" } {
        utl::error FLW 950 "No leaf of the tree on [$root getName] can take the clock of $inst_name."
    }
    lassign $best distance leaf_buffer parent

    # An SRAM's read binds the period, and its inputs have time to spare, so
    # its clock may be taken from SRAM_CLOCK_LEVELS_UP buffers higher up the
    # tree, where the net has room for one more load.
    set levels [expr { [info exists ::env(SRAM_CLOCK_LEVELS_UP)] ? $::env(SRAM_CLOCK_LEVELS_UP) : 0 }]
    for { set level 0 } { $level < $levels } { incr level } {
        set driver [net_driver $parent]
        if { $driver eq "" } { break }
        set upper [$driver getInst]
        if { ![regexp {^sg13g2_buf_} [[$upper getMaster] getName]] } { break }
        set input ""
        foreach iterm [$upper getITerms] {
            if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } { set input [$iterm getNet] }
        }
        if { $input eq "" || [fanout $input] >= 8 } { break }
        set parent $input
    }

    set master [$leaf_buffer getMaster]
    set buffer [odb::dbInst_create $block $master ${inst_name}_clock_buffer]
    set net    [odb::dbNet_create $block ${inst_name}_clock]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if { [$iterm isInputSignal] } { $iterm connect $parent }
        if { [$iterm isOutputSignal] } { $iterm connect $net }
    }
    foreach pin $pins {
        [$inst findITerm $pin] connect $net
    }
    lassign [$leaf_buffer getLocation] lx ly
    $buffer setLocation $lx $ly
    $buffer setPlacementStatus PLACED
    puts [format "SRAM clock: %s on %s beside %s, %.0f um from its pins" \
        $inst_name [$parent getName] [$leaf_buffer getName] [expr { $distance / double($dbu) }]]
    lappend leaves $net
    incr hung
}

# -----------------------------------------------------------------------------
# Trunk rule
# -----------------------------------------------------------------------------

# The trunk runs at double width and spacing; leaf nets keep the default
# rule, so the registers' pins stay easy to reach.
create_ndr -name clock_trunk -width {Metal3:Metal5 *2} -spacing {Metal3:Metal5 *2}
foreach net $trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "Clock tree: [llength $trunk] trunk nets under the trunk rule, [llength $leaves] leaf nets, $hung SRAMs hung on leaves"

# -----------------------------------------------------------------------------
# Constraints behind the tree, then repair
# -----------------------------------------------------------------------------

# Port budgets now count from the tree's mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
if { [info exists ::env(FLOW_TEST_SDC_FILE)] } {
    read_sdc $::env(FLOW_TEST_SDC_FILE)
}
set_propagated_clock [all_clocks]
if { [info exists ::env(CLOCK_BALANCE_TCL)] } {
    source $::env(CLOCK_BALANCE_TCL)
}

# Buffer chains left by the repair at placement: a rebuffer cell fed by
# another one is taken out, and the fanout trees are built again by the
# design repair before timing repair.
if { [info exists ::env(REMOVE_REBUFFER_CHAINS)] && $::env(REMOVE_REBUFFER_CHAINS) } {
    set chained {}
    foreach inst [$block getInsts] {
        if { ![string match rebuffer* [$inst getName]] } { continue }
        if { ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] } { continue }
        foreach iterm [$inst getITerms] {
            if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } { continue }
            set driver [net_driver [$iterm getNet]]
            if { $driver ne "" && [string match rebuffer* [[$driver getInst] getName]] } {
                lappend chained [$inst getName]
            }
        }
    }
    set chained [lsort -unique $chained]
    puts "Rebuffer chains: [llength $chained] chained buffers removed"
    if { [llength $chained] > 0 } {
        remove_buffers {*}$chained
        estimate_parasitics -placement
        repair_design_helper
    }
}

estimate_parasitics -placement
repair_timing_helper

# Power recovery: cells on paths with more setup slack than the margin are
# made smaller, then hold is repaired again.
if { [info exists ::env(RECOVER_SETUP_MARGIN)] } {
    repair_timing -recover_power 100 -setup_margin $::env(RECOVER_SETUP_MARGIN)
    repair_timing_helper
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

source $::env(FLOW_COMMON_DIR)/stage_report.tcl
stage_report $::env(REPORTS_DIR)/4_cts_timing.txt "Clock tree and repair, estimated parasitics"
