# -----------------------------------------------------------------------------
# trx.sdc    Transceiver partition on the core clock
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------

create_clock -name clk_core -period 7.142 [get_ports clk_core]

set_clock_uncertainty -setup 0.20 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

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

# Budgets count from the mean clock arrival at the partition's registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# AFE sample port
set afe_inputs  [get_ports {afe_rx_data[*] afe_rx_valid afe_tx_req}]
set afe_outputs [get_ports {afe_tx_data[*]}]

set_input_delay  {*}$core -max 3.2 $afe_inputs
set_input_delay  {*}$core -min 0.0 $afe_inputs
set_output_delay {*}$core -max 3.2 $afe_outputs
set_output_delay {*}$core -min 0.0 $afe_outputs

# Payload nibbles to and from the frame regenerators
set nibble_inputs  [get_ports {tx_bits[*]}]
set nibble_outputs [get_ports {rx_bits[*] rx_bits_valid tx_bits_req}]

set_input_delay  {*}$core -max 3.5 $nibble_inputs
set_input_delay  {*}$core -min 0.0 $nibble_inputs
set_output_delay {*}$core -max 3.5 $nibble_outputs
set_output_delay {*}$core -min 0.0 $nibble_outputs

# Register bus
set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_rdata[*] reg_ack}]

set_input_delay  {*}$core -max 3.5 $register_inputs
set_input_delay  {*}$core -min 0.0 $register_inputs
set_output_delay {*}$core -max 3.5 $register_outputs
set_output_delay {*}$core -min 0.0 $register_outputs

# Timing error to the timing loop
set ted_outputs [get_ports {ted_value[*] ted_valid}]

set_output_delay {*}$core -max 3.5 $ted_outputs
set_output_delay {*}$core -min 0.0 $ted_outputs

# Memory BIST
set bist_inputs  [get_ports mbist_start]
set bist_outputs [get_ports {mbist_done mbist_fail}]

set_input_delay  {*}$core -max 3.5 $bist_inputs
set_input_delay  {*}$core -min 0.0 $bist_inputs
set_output_delay {*}$core -max 3.5 $bist_outputs
set_output_delay {*}$core -min 0.0 $bist_outputs

# Reset and strap
set static_inputs [get_ports {rst_core_n cfg_customer}]

set_input_delay  {*}$core -max 3.5 $static_inputs
set_input_delay  {*}$core -min 0.0 $static_inputs

# Scan and test
set scan_inputs  [get_ports {scan_in[*] scan_en test_mode}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$core -max 3.5 $scan_inputs
set_input_delay  {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max 3.5 $scan_outputs
set_output_delay {*}$core -min 0.0 $scan_outputs
