# -----------------------------------------------------------------------------
# test_clock_balance.tcl    Host tree delayed to the core tree in test mode
# -----------------------------------------------------------------------------

# In test mode clk_scan reaches the host tree through its own select in the
# southwest, and the core tree through the core select beside clk_core in
# the northeast and a tree that spans the die. Left so, the host registers
# were clocked about 2 ns (fast corner) ahead of the core registers, which
# took 6 ns of hold delay on the host-to-core paths at the slow corner and
# put the host registers outside the port-register spread. Delay cells on
# the host select's test input bring the host tree towards the core tree's
# mean arrival while that brings both corners nearer, since the core tree's
# long wires scale less between corners than the cells; hold repair takes
# what is left.
set delay_cell  sg13g2_dlygate4sd3_1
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

# Gaps at both corners, core tree mean less host tree mean
proc scan_tree_gaps { host_select core_select inserted } {
    set gaps {}
    foreach corner {fast slow} {
        set host_mean [scan_tree_mean $corner $core_select]
        set core_mean [scan_tree_mean $corner $host_select]
        dict set gaps $corner [expr { $core_mean - $host_mean }]
        puts [format "Test clock: host tree %.3f ns, core tree %.3f ns at the %s corner, %d delay cells" \
            $host_mean $core_mean $corner $inserted]
    }
    return $gaps
}

proc add_delay_cell { select pin cell index } {
    # The select is kept from repair; it lets go of its pin for the insertion.
    $select setDoNotTouch 0
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name test_clock_delay_$index -net_name test_clock_delay_$index
    $select setDoNotTouch 1
    estimate_parasitics -placement
}

# One cell gives its delay at each corner; the count is then the one that
# leaves the worse corner's gap smallest.
estimate_parasitics -placement
set host_pin [get_pins $host_select/A1]
set select   [[ord::get_db_block] findInst $host_select]
set start    [scan_tree_gaps $host_select $core_select 0]
add_delay_cell $select $host_pin $delay_cell 0
set after    [scan_tree_gaps $host_select $core_select 1]
set count    1
set best     ""
for { set n 1 } { $n <= 16 } { incr n } {
    set worst 0.0
    foreach corner {fast slow} {
        set step [expr { [dict get $start $corner] - [dict get $after $corner] }]
        set worst [expr { max($worst, abs([dict get $start $corner] - $n * $step)) }]
    }
    if { $best eq "" || $worst < $best } {
        set best  $worst
        set count $n
    }
}
for { set index 1 } { $index < $count } { incr index } {
    add_delay_cell $select $host_pin $delay_cell $index
}
set gaps [scan_tree_gaps $host_select $core_select $count]
puts [format "Test clock: %d delay cells, gaps %.3f ns fast and %.3f ns slow" $count [dict get $gaps fast] [dict get $gaps slow]]
