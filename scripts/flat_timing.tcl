# -----------------------------------------------------------------------------
# flat_timing.tcl    Timing across both levels for one mode and corner
# -----------------------------------------------------------------------------

set corner   $::env(FLAT_CORNER)
set mode     $::env(FLAT_MODE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set out      $::env(FLAT_DIR)
file mkdir $out

# -----------------------------------------------------------------------------
# Libraries and netlists
# -----------------------------------------------------------------------------

set corners {
    slow {stdcell slow_1p08V_125C  sram slow_1p08V_125C}
    fast {stdcell fast_1p32V_m40C  sram fast_1p32V_m55C}
}
set suffix [dict get $corners $corner]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
    read_liberty $sram/lib/${macro}_[dict get $suffix sram].lib
}
read_liberty $platform/lib/sg13g2_stdcell_[dict get $suffix stdcell].lib

# The partition's routed netlist defines module trx, which the top's routed
# netlist instantiates four times.
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier itacare

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The top's own nets, then each partition's nets below its instance
read_spef $::env(FLAT_TOP_SPEF)
set partitions {}
foreach name {u_trx_n0 u_trx_n1 u_trx_c0 u_trx_c1} {
    if { [llength [get_cells -quiet $name]] != 1 } { continue }
    read_spef -path $name $::env(FLAT_PARTITION_SPEF)
    lappend partitions $name
}
if { [llength $partitions] != 4 } {
    utl::error FLW 980 "Expected four partition instances, found [llength $partitions]: $partitions"
}

# -----------------------------------------------------------------------------
# Constraints of the mode, clocks as built
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

# The last number that each report prints, in ns
proc report_value { args } {
    with_output_to_variable text { {*}$args }
    set numbers [regexp -all -inline {[-+]?\d+\.\d+(?:e[-+]?\d+)?} $text]
    if { [llength $numbers] == 0 } {
        utl::error FLW 981 "No figure in the output of $args: $text"
    }
    return [lindex $numbers end]
}

set setup_wns [report_value report_worst_slack -max -digits 3]
set hold_wns  [report_value report_worst_slack -min -digits 3]
set setup_tns [report_value report_tns -max -digits 3]
set hold_tns  [report_value report_tns -min -digits 3]

set paths $out/${mode}_${corner}_paths.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $paths
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $paths
report_check_types -max_slew -max_capacitance -violators -digits 3 >> $paths

set line [format "FLAT %-8s %-5s setup_wns %8.3f setup_tns %9.3f hold_wns %8.3f hold_tns %9.3f" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
puts $line
set stream [open $out/${mode}_${corner}.txt w]
puts $stream $line
close $stream
