# -----------------------------------------------------------------------------
# itacare_scan.sdc    Top level on the scan clock
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Scan clock
# -----------------------------------------------------------------------------

# Both functional trees take this clock through their clock muxes, so paths
# between the host and core registers are ordinary paths here.
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]

set_clock_uncertainty -setup 0.20 [get_clocks clk_scan]
set_clock_uncertainty -hold  0.05 [get_clocks clk_scan]

# -----------------------------------------------------------------------------
# Variation, drive and load
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival clk_scan]

# Every port but the clocks and the test inputs
set scan_inputs [get_ports {
    afe_*_rx_data[*] afe_*_rx_valid afe_*_tx_req
    host_req host_we host_addr[*] host_wdata[*]
    rst_core_n rst_host_n
    scan_in[*]
}]
set scan_outputs [get_ports {
    afe_*_tx_data[*]
    phase_cmd[*] phase_valid
    host_rdata[*] host_ack
    scan_out[*]
}]

set_input_delay  {*}$scan -max 10.0 $scan_inputs
set_input_delay  {*}$scan -min  0.0 $scan_inputs
set_output_delay {*}$scan -max 10.0 $scan_outputs
set_output_delay {*}$scan -min  0.0 $scan_outputs
