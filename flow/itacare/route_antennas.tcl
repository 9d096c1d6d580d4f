# -----------------------------------------------------------------------------
# route_antennas.tcl    Antenna repair with a margin, then the route report
# -----------------------------------------------------------------------------

# The top's long wires into the partitions' inputs passed the flow's antenna
# check, but sign-off read cumulative ratios of 220 to 238 against 200 on
# three of them, counting the partitions' own metal behind the pins. Repair
# here works to a margin below the limit.
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log

source $::env(FLOW_COMMON_DIR)/route_report.tcl
