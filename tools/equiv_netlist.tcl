# -----------------------------------------------------------------------------
# equiv_netlist.tcl    Netlist copy for the equivalence check
# -----------------------------------------------------------------------------

read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# Scan outputs are tied low in the RTL and left out of the reference.
foreach bterm [$block getBTerms] {
    if { [string match {scan_out*} [$bterm getName]] } {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}

# Spare cells drive nothing and are not in the RTL.
set spares 0
foreach inst [$block getInsts] {
    if { [string match spare_* [$inst getName]] } {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr spares
    }
}
foreach net [$block getNets] {
    if { [string match spare_* [$net getName]] && [llength [$net getITerms]] == 0 } {
        odb::dbNet_destroy $net
    }
}
puts "Equivalence netlist: $spares spare cells left out"

write_verilog $::env(EQUIV_NETLIST)
