# -----------------------------------------------------------------------------
# test_clock_balance.tcl    Host tree delayed to the core tree in test mode
# -----------------------------------------------------------------------------

# In test mode clk_scan reaches the host tree through its own select in the
# southwest, and the core tree through the core select beside clk_core in
# the northeast and a tree that spans the die. Left so, the host registers
# were clocked about 1 ns (fast corner) ahead of the core registers, which
# took 6 ns of hold delay on the host-to-core paths at the slow corner and
# put the host registers outside the port-register spread. Delay cells on
# the host select's test input bring the host tree to the core tree's mean
# arrival at the fast corner; hold repair takes what is left.
set delay_cell sg13g2_dlygate4sd3_1
set host_select u_test.u_mux_host.u_cell
set core_select u_test.u_mux_core.u_cell

# Mean of the earliest and latest clk_scan arrival below one select, with
# the other select's arcs disabled, partitions' own latency included
proc scan_tree_mean { corner disabled } {
    set_disable_timing [get_cells $disabled]
    with_output_to_variable text {
        report_clock_latency -clock clk_scan -corner $corner -include_internal_latency -digits 4
    }
    unset_disable_timing [get_cells $disabled]
    foreach line [split $text \n] {
        if { [regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+latency\s*$} $line -> early late] } {
            return [expr { ($early + $late) / 2.0 }]
        }
    }
    utl::error FLW 975 "No clk_scan latency below the select other than $disabled at the $corner corner."
}

estimate_parasitics -placement
set host_pin [get_pins $host_select/A1]
set inserted 0
while 1 {
    set host_mean [scan_tree_mean fast $core_select]
    set core_mean [scan_tree_mean fast $host_select]
    set gap [expr { $core_mean - $host_mean }]
    puts [format "Test clock: host tree %.3f ns, core tree %.3f ns at the fast corner, %d delay cells" $host_mean $core_mean $inserted]
    if { $gap < 0.15 || $inserted >= 16 } { break }
    # The select is kept from repair; it lets go of its pin for the insertion.
    set select [[ord::get_db_block] findInst $host_select]
    $select setDoNotTouch 0
    insert_buffer -buffer_cell $delay_cell -load_pins $host_pin \
        -buffer_name test_clock_delay_$inserted -net_name test_clock_delay_$inserted
    $select setDoNotTouch 1
    incr inserted
    estimate_parasitics -placement
}
