# -----------------------------------------------------------------------------
# host_hold_trace.tcl    Host input hold paths in one timing analysis
# -----------------------------------------------------------------------------

set database   $::env(TRACE_DB)
set corners    $::env(TRACE_CORNERS)
set sdc_files  $::env(TRACE_SDC)
set parasitics $::env(TRACE_PARASITICS)
set out        $::env(TRACE_OUT)
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views      $::env(TRACE_VIEWS)
file mkdir [file dirname $out]

# -----------------------------------------------------------------------------
# Libraries and layout
# -----------------------------------------------------------------------------

# The libraries of each corner are read as the flow reads them, the slow
# corner first where it is loaded.
set suffixes {
    slow {stdcell slow_1p08V_125C sram slow_1p08V_125C}
    fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}
}
define_corners {*}$corners
foreach corner $corners {
    set suffix [dict get $suffixes $corner]
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $suffix stdcell].lib
    foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
        read_liberty -corner $corner $sram/lib/${macro}_[dict get $suffix sram].lib
    }
    read_liberty -corner $corner $views/trx_$corner.lib
}
read_db $database
source $platform/setRC.tcl

# -----------------------------------------------------------------------------
# Parasitics, then constraints
# -----------------------------------------------------------------------------

# Parasitics come first, so that the mean arrival that the constraints
# measure sees the same wires as the checks.
switch $parasitics {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    default {
        foreach corner $corners { read_spef -corner $corner $parasitics }
    }
}

# A constraint file written by the flow names the slow library for the
# input drivers. With the fast corner alone it is read with the fast
# library's name in its place.
set ::clock_tree_built 1
set scratch [file dirname $out]/[file rootname [file tail $out]]_sdc
file mkdir $scratch
foreach file $sdc_files {
    if { "slow" ni $corners } {
        set stream [open $file]
        set text   [string map {sg13g2_stdcell_slow_1p08V_125C sg13g2_stdcell_fast_1p32V_m40C} [read $stream]]
        close $stream
        set file   $scratch/[file tail $file]
        set stream [open $file w]
        puts -nonewline $stream $text
        close $stream
    }
    read_sdc $file
}
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Reports at the fast corner
# -----------------------------------------------------------------------------

set inputs [get_ports {host_req host_we host_addr[*] host_wdata[*]}]

sta::redirect_file_begin $out
puts "database   $database"
puts "corners    $corners"
puts "sdc        $sdc_files"
puts "parasitics $parasitics"
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    puts [format "hold WNS %s %.4f" $scene [worst_slack -min -scene $scene]]
}
# A constraint file written by the flow does not source the mean arrival
# procedures.
if { [info commands mean_clock_arrival] eq "" } {
    source /opt/signoff/sdc.tcl
}
puts [format "mean clk_scan fast %.4f" [mean_clock_arrival clk_scan fast]]
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 4
report_checks -path_delay min -from $inputs -scenes fast -path_group clk_scan -group_path_count 1000 \
    -endpoint_path_count 1 -format full_clock_expanded -fields {input_pin slew capacitance} -digits 4
sta::redirect_file_end
