# -----------------------------------------------------------------------------
# place_report.tcl    Timing and layout after global placement
# -----------------------------------------------------------------------------

estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_4_place_timing.txt
sta::redirect_file_begin $report

puts "Global placement and electrical repair, slow corner, estimated parasitics"
puts ""
report_design_area
puts ""
# Setup is worst at the slow corner, so the design-wide figures are its own.
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_wns -max -digits 3
puts ""
foreach group [concat [lmap clock [all_clocks] { get_name $clock }] asynchronous] {
    report_checks -path_delay max -scenes slow -path_group $group -group_path_count 20 -format end -digits 3
    report_checks -path_delay max -scenes slow -path_group $group -group_path_count 3 \
        -fields {fanout capacitance slew} -digits 3
}
puts ""
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow
puts ""
check_setup -verbose

sta::redirect_file_end

write_def $::env(RESULTS_DIR)/3_4_place_resized.def
