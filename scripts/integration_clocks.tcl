# -----------------------------------------------------------------------------
# integration_clocks.tcl    Clock arrivals at registers and partition pins
# -----------------------------------------------------------------------------

set mode   $::env(CLOCKS_MODE)
set corner $::env(CLOCKS_CORNER)
set out    $::env(CLOCKS_OUT)
file mkdir [file dirname $out]

# -----------------------------------------------------------------------------
# Libraries, layout and parasitics
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corners {
    slow {stdcell slow_1p08V_125C sram slow_1p08V_125C partition slow}
    fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C partition fast}
}
set names [dict get $corners $corner]

read_liberty $platform/lib/sg13g2_stdcell_[dict get $names stdcell].lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_liberty $sram/lib/${macro}_[dict get $names sram].lib
}
read_liberty $::env(CLOCKS_PARTITION_VIEWS)/trx_[dict get $names partition].lib
read_db $::env(CLOCKS_ODB)

# The constraints set the output load, so the parasitics are read again
# after them, or the loaded nets keep delays from before the load.
read_spef $::env(CLOCKS_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(CLOCKS_SDC) {
    read_sdc $sdc
}
read_spef $::env(CLOCKS_SPEF)

# The derates are set back to 1.0, so that the arrivals compare with the
# sign-off command's clock arrivals, which leave them out.
set_timing_derate -early 1.0
set_timing_derate -late  1.0

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------

# Latest arrival of the rising clock edge, in ns. Pins that act on the
# falling edge are given the same way, so every figure is a latency.
proc arrival { pin } {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if { $path eq "NULL" || $path eq "" } {
        utl::error FLW 990 "No clock arrival at [get_full_name $pin]"
    }
    return [format %.6f [expr { [$path arrival] * 1e9 }]]
}

set stream [open $out w]
puts $stream "mode\t$mode\ncorner\t$corner"
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $stream "clock\t$name\t[format %.3f [get_property $clock period]]"
    foreach pin [all_registers -clock $name -clock_pins] {
        puts $stream "register\t$name\t[get_full_name $pin]\t[arrival $pin]"
    }
}

# Clock pins of the partitions, whose own trees start there
foreach pin [get_pins u_trx_*/clk_core] {
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
    if { [llength $clocks] != 1 } {
        utl::error FLW 991 "[get_full_name $pin] carries clocks {$clocks}"
    }
    puts $stream "partition\t[lindex $clocks 0]\t[get_full_name $pin]\t[arrival $pin]"
}
close $stream
puts "CLOCKS $mode $corner written to $out"
