# -----------------------------------------------------------------------------
# sram_clocks_off.tcl    SRAM clock pins off the clock net
# -----------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers, so their clock pins leave the net until the
# register tree is built. The BIST clock pins have no timing arcs and are
# found as the macro's other pins on the same net.
set clock_nets [dict create]
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { [[[$iterm getInst] getMaster] isBlock] && [$iterm getNet] ne "NULL" } {
        dict set clock_nets [[$iterm getNet] getName] 1
    }
}

# Hardened partitions stay on the tree, which balances their clock pins by
# the insertion delay that their timing models give.
set tree_blocks [expr { [info exists ::env(TREE_BLOCKS)] ? $::env(TREE_BLOCKS) : {} }]

set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $tree_blocks } { continue }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || ![dict exists $clock_nets [$net getName]] } { continue }
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "SRAM clock pins held off the tree: [llength $::sram_clock_pins]"
