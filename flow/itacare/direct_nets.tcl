# -----------------------------------------------------------------------------
# direct_nets.tcl    AFE ports wired straight to their partitions
# -----------------------------------------------------------------------------

# An AFE port stands level with its partition pin, 30 um away, and top cells
# stand only in the regions. A port buffer would pull the net into a region
# and back, so these nets keep no top-level cell; the partition's own port
# registers and buffers serve the port.
set block  [ord::get_db_block]
set direct 0
foreach bterm [$block getBTerms] {
    if { ![string match afe_* [$bterm getName]] } { continue }
    set net [$bterm getNet]
    if { $net eq "NULL" } { continue }
    foreach iterm [$net getITerms] {
        if { [[[$iterm getInst] getMaster] getName] ne "trx" } {
            utl::error FLW 945 "[$bterm getName] reaches [[$iterm getInst] getName] outside a partition."
        }
    }
    $net setDoNotTouch 1
    incr direct
}
puts "Direct AFE nets: $direct"
