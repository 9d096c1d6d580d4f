# -----------------------------------------------------------------------------
# place_repair.tcl    Setup repair on the legal placement
# -----------------------------------------------------------------------------

source $::env(FLOW_COMMON_DIR)/stage_report.tcl

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -skip_last_gasp
detailed_placement
check_placement -verbose
estimate_parasitics -placement

stage_report $::env(REPORTS_DIR)/3_place_timing.txt \
    "Legal placement after setup repair, estimated parasitics"

# The placed layout for the checks that read DEF, and its netlist for the
# equivalence check
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
