# -----------------------------------------------------------------------------
# release_fences.tcl    Fences released and port buffers set at ports
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Unit fences
# -----------------------------------------------------------------------------

# The fences have brought each unit into its region. The legalizer keeps
# every cell outside a fence that it is not a member of, so spare cells,
# clock buffers and repair buffers would crowd the free strips and spill
# across the die. With the fences gone, legalization moves cells only
# locally, and the regions' rows alone hold the top's cells.
foreach name { northeast southwest } {
    set group [$block findGroup $name]
    if { $group ne "NULL" } {
        set members [llength [$group getInsts]]
        odb::dbGroup_destroy $group
        puts "Fence $name released: $members cells"
    }
    set region [$block findRegion $name]
    if { $region ne "NULL" } {
        odb::dbRegion_destroy $region
    }
}

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Global placement puts the buffer of a port that feeds a partition pin
# anywhere along the way, often in the northeast region, so that both of
# its nets cross the centre channel. Each buffer outside the AFE strips goes
# back to its port, and legalization takes it to the nearest row.
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [llength [$net getITerms]] != 1 } { continue }
    set inst [[lindex [$net getITerms] 0] getInst]
    if { [$inst getGroup] ne "NULL" || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] } { continue }
    set box [$bterm getBBox]
    $inst setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
    incr moved
}
puts "Port buffers set at their ports: $moved"

# -----------------------------------------------------------------------------
# Clock selects
# -----------------------------------------------------------------------------

# Repair must not copy a clock select (clock_entry.tcl).
foreach name {u_test.u_mux_core.u_cell u_test.u_mux_host.u_cell} {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
        utl::error FLW 970 "No clock select $name in the netlist."
    }
    $inst setDoNotTouch 1
}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

source $::env(FLOW_COMMON_DIR)/spare_cells.tcl
