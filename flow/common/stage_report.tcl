# -----------------------------------------------------------------------------
# stage_report.tcl    Figures and paths of one flow stage
# -----------------------------------------------------------------------------

# Utilization counts standard cells other than fill and decap, taps
# included, with the macros, over the core.
proc stage_figures {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set cells 0
    set area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
        if { [$master isBlock] } {
            set macro_area [expr { $macro_area + $size }]
        } elseif { [$master getType] ni {CORE_SPACER} && ![string match sg13g2_decap_* [$master getName]] } {
            set area [expr { $area + $size }]
            incr cells
        }
    }
    set core [$block getCoreArea]
    set core_area [expr { [$core dx] * double([$core dy]) / ($dbu * $dbu) }]
    puts [format "%-24s %12d" "cells" $cells]
    puts [format "%-24s %12.0f um2" "cell area" $area]
    puts [format "%-24s %12.0f um2" "macro area" $macro_area]
    puts [format "%-24s %12.1f %%" "utilization" [expr { 100.0 * ($area + $macro_area) / $core_area }]]
    puts ""
    puts [format "%-8s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        puts [format "%-8s %10.3f %12.3f %10.3f %12.3f" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    puts ""
}

proc stage_report { file title } {
    sta::redirect_file_begin $file
    puts $title
    puts ""
    stage_figures
    report_clock_skew -digits 3
    report_clock_skew -hold -digits 3
    foreach group [concat [lmap clock [all_clocks] { get_name $clock }] asynchronous] {
        report_checks -path_delay max -scenes slow -path_group $group -group_path_count 20 -format end -digits 3
        report_checks -path_delay max -scenes slow -path_group $group -group_path_count 3 \
            -fields {fanout capacitance slew} -digits 3
    }
    report_checks -path_delay min -scenes fast -group_path_count 20 -format end -digits 3
    report_checks -path_delay min -scenes fast -group_path_count 2 -fields {fanout capacitance slew} -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    puts ""
    check_setup -verbose
    sta::redirect_file_end
}
