# -----------------------------------------------------------------------------
# place_report.tcl    Timing and layout after global placement
# -----------------------------------------------------------------------------

source $::env(FLOW_COMMON_DIR)/stage_report.tcl

estimate_parasitics -placement
stage_report $::env(REPORTS_DIR)/3_4_place_timing.txt \
    "Global placement and electrical repair, estimated parasitics"
