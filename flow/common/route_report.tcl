# -----------------------------------------------------------------------------
# route_report.tcl    Timing and wiring after global routing
# -----------------------------------------------------------------------------

source $::env(FLOW_COMMON_DIR)/stage_report.tcl

estimate_parasitics -global_routing
stage_report $::env(REPORTS_DIR)/5_1_grt_timing.txt \
    "Global routing, parasitics from the global routes"
report_wire_length -summary -global_route > $::env(REPORTS_DIR)/5_1_grt_wire_length.txt

write_def $::env(RESULTS_DIR)/5_1_grt.def
