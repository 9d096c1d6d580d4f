# -----------------------------------------------------------------------------
# itacare_flow_test.sdc    Scan clock for the flow's repair after the tree
# -----------------------------------------------------------------------------

# The flow leaves test_mode and scan_en free, so the scan clock reaches every
# register through both clock selects, beside the functional clocks. Read
# after the tree is built, it lets hold repair see the test modes, in which
# host and core registers share one clock. Sign-off times these modes from
# their own constraint files.
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]

set_clock_uncertainty -setup 0.20 [get_clocks clk_scan]
set_clock_uncertainty -hold  0.05 [get_clocks clk_scan]

# Test and functional clocks never run together
set_clock_groups -logically_exclusive -group [get_clocks clk_scan] -group [get_clocks {clk_core clk_host}]

# -----------------------------------------------------------------------------
# Port budgets in test mode
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival clk_scan]

set scan_inputs [get_ports {
    afe_*_rx_data[*] afe_*_rx_valid afe_*_tx_req
    host_req host_we host_addr[*] host_wdata[*]
}]
set scan_outputs [get_ports {
    afe_*_tx_data[*]
    phase_cmd[*] phase_valid
    host_rdata[*] host_ack
}]

set_input_delay  {*}$scan -add_delay -max 10.0 $scan_inputs
set_input_delay  {*}$scan -add_delay -min  0.0 $scan_inputs
set_output_delay {*}$scan -add_delay -max 10.0 $scan_outputs
set_output_delay {*}$scan -add_delay -min  0.0 $scan_outputs

# The scan ports keep their functional bound for setup (itacare.sdc), so
# only their hold budgets are added here.
set_input_delay  {*}$scan -add_delay -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan -add_delay -min 0.0 [get_ports {scan_out[*]}]
