# -----------------------------------------------------------------------------
# datapath_timing.tcl    Worst register-to-register paths of the partition
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set out      $::env(DATAPATH_DIR)
file mkdir $out

# -----------------------------------------------------------------------------
# Slow corner, functional mode
# -----------------------------------------------------------------------------

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $::env(DATAPATH_NETLIST)
link_design trx
read_spef $::env(DATAPATH_SPEF)

set ::clock_tree_built 1
foreach sdc $::env(DATAPATH_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------

# The SRAMs have no register group in their Liberty, so their clock and
# input pins are added to the register pins.
set sram_cells   [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if { [llength $sram_cells] != 3 } {
    utl::error FLW 990 "Expected three SRAMs, found [llength $sram_cells]"
}
set sram_clocks  [get_pins -of_objects $sram_cells -filter "direction == input && name =~ *_CLK"]
set sram_inputs  [get_pins -of_objects $sram_cells -filter "direction == input && name !~ *_CLK"]
set starts       [concat [all_registers -clock_pins] $sram_clocks]
set ends         [concat [all_registers -data_pins] $sram_inputs]

set report $out/datapath_paths.txt
report_checks -path_delay max -from $starts -to $ends -group_path_count 3 -digits 3 \
    -fields {fanout cap slew} > $report
report_checks -path_delay max -from $sram_clocks -to $ends -digits 3 \
    -fields {fanout cap slew} >> $report
report_checks -path_delay max -from $starts -to $sram_inputs -digits 3 \
    -fields {fanout cap slew} >> $report

proc path_line { label args } {
    set path [lindex [find_timing_paths -path_delay max {*}$args] 0]
    if { $path eq "" } {
        utl::error FLW 991 "No path for $label"
    }
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    return [format "DATAPATH %-26s %8.3f  %s -> %s" $label [get_property $path slack] $start $end]
}

set lines [list \
    [path_line "register to register" -from $starts -to $ends] \
    [path_line "SRAM read" -from $sram_clocks -to $ends] \
    [path_line "SRAM write" -from $starts -to $sram_inputs]]
set stream [open $out/summary.txt w]
foreach line $lines {
    puts $line
    puts $stream $line
}
close $stream
