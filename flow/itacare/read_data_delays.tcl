# -----------------------------------------------------------------------------
# read_data_delays.tcl    Delay cells ahead of the host read data registers
# -----------------------------------------------------------------------------

# In shift and capture, core_rdata is clocked from the core tree and
# host_rdata from the host tree, which the test clock balance sets up to
# about 0.4 ns later at the fast corner. Hold repair before routing left
# these 32 paths up to 0.21 ns short once routed, and its repair after
# global routing was taken back for the setup that it cost elsewhere. Each
# host_rdata register therefore gets two delay cells in a row on its data
# input, about 0.5 ns at the fast corner and 1.1 ns at the slow one, against
# the 7.0 ns bound of the core-to-host crossing in the functional modes.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set stages 2

set delayed 0
foreach inst [$block getInsts] {
    if { ![regexp {^u_host\.host_rdata\\?\[(\d+)\\?\]} [$inst getName] -> bit] } { continue }
    set pin [$inst findITerm D]
    if { $pin eq "NULL" || [$pin getNet] eq "NULL" } { continue }
    set from [$pin getNet]
    for { set stage 0 } { $stage < $stages } { incr stage } {
        set cell [odb::dbInst_create $block $master host_rdata_${bit}_${stage}_hold_delay]
        set to   [odb::dbNet_create $block host_rdata_${bit}_delayed_${stage}]
        [$cell findITerm A] connect $from
        [$cell findITerm X] connect $to
        set from $to
    }
    $pin disconnect
    $pin connect $from
    incr delayed
}
if { $delayed != 32 } {
    utl::error FLW 981 "Read data delay cells: $delayed host_rdata registers found, 32 expected."
}
puts "Read data delay cells: $stages on each of $delayed host_rdata registers"
