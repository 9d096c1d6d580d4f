# -----------------------------------------------------------------------------
# trx_scan.sdc    Transceiver partition on the scan clock
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Scan clock
# -----------------------------------------------------------------------------

# In test mode the top feeds the scan clock into the partition's clock pin.
create_clock -name clk_scan -period 40.0 [get_ports clk_core]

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

# Every port but the clock and the test inputs
set scan_inputs [get_ports {
    afe_rx_data[*] afe_rx_valid afe_tx_req tx_bits[*]
    reg_req reg_we reg_addr[*] reg_wdata[*] mbist_start
    rst_core_n cfg_customer scan_in[*]
}]
set scan_outputs [get_ports {
    afe_tx_data[*] rx_bits[*] rx_bits_valid tx_bits_req
    reg_rdata[*] reg_ack ted_value[*] ted_valid mbist_done mbist_fail
    scan_out[*]
}]

set_input_delay  {*}$scan -max 12.0 $scan_inputs
set_input_delay  {*}$scan -min  0.0 $scan_inputs
set_output_delay {*}$scan -max 12.0 $scan_outputs
set_output_delay {*}$scan -min  0.0 $scan_outputs
