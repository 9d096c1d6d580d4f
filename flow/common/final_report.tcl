# -----------------------------------------------------------------------------
# final_report.tcl    Timing, wiring and checks of the final layout
# -----------------------------------------------------------------------------

source $::env(FLOW_COMMON_DIR)/stage_report.tcl

stage_report $::env(REPORTS_DIR)/6_final_timing.txt \
    "Final layout, extracted parasitics"
report_wire_length -summary -detailed_route > $::env(REPORTS_DIR)/6_final_wire_length.txt

# -----------------------------------------------------------------------------
# Router markers and antennas
# -----------------------------------------------------------------------------

set markers 0
set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
if { [file exists $drc_file] } {
    set stream [open $drc_file]
    foreach line [split [read $stream] \n] {
        if { [string match "violation type:*" $line] } { incr markers }
    }
    close $stream
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_final_antennas.log]
set summary [open $::env(REPORTS_DIR)/6_final_checks.txt w]
puts $summary [format "%-24s %8d" "router markers" $markers]
puts $summary [format "%-24s %8d" "antenna violations" $antennas]
close $summary
puts "Final layout: $markers router markers, $antennas antenna violations"
