# -----------------------------------------------------------------------------
# trx.sdc    Transceiver partition on the core clock
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------

# One layout serves two speed grades. CORE_PERIOD selects the 160 MHz
# grade's 6.250 ns; without it the 140 MHz grade is timed.
set core_period 7.142
if { [info exists ::env(CORE_PERIOD)] } { set core_period $::env(CORE_PERIOD) }

create_clock -name clk_core -period $core_period [get_ports clk_core]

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

# Each grade splits its period with the top. At 6.25 ns the register read
# data leaves the partition straight from registers and the top gives it
# most of the period for its bus stage, while the reset and the strap fan
# out over the whole partition, which takes most of theirs. The layout is
# timed at 6.25 ns alone, so at 7.142 ns the reset and strap keep those
# 3.85 ns and the 0.25 ns setup target on top. An unknown period stops here.
set budget [dict get {
    7.142 {afe 3.2 nibble 3.5 reg_in 3.5 reg_out 3.5 ted 3.5 bist 3.5 static 3.0 scan 3.5}
    6.250 {afe 3.2 nibble 3.1 reg_in 3.1 reg_out 4.8 ted 3.1 bist 3.1 static 2.4 scan 3.1}
} $core_period]

# AFE sample port
set afe_inputs  [get_ports {afe_rx_data[*] afe_rx_valid afe_tx_req}]
set afe_outputs [get_ports {afe_tx_data[*]}]

set_input_delay  {*}$core -max [dict get $budget afe] $afe_inputs
set_input_delay  {*}$core -min 0.0 $afe_inputs
set_output_delay {*}$core -max [dict get $budget afe] $afe_outputs
set_output_delay {*}$core -min 0.0 $afe_outputs

# Payload nibbles to and from the frame regenerators
set nibble_inputs  [get_ports {tx_bits[*]}]
set nibble_outputs [get_ports {rx_bits[*] rx_bits_valid tx_bits_req}]

set_input_delay  {*}$core -max [dict get $budget nibble] $nibble_inputs
set_input_delay  {*}$core -min 0.0 $nibble_inputs
set_output_delay {*}$core -max [dict get $budget nibble] $nibble_outputs
set_output_delay {*}$core -min 0.0 $nibble_outputs

# Register bus
set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_rdata[*] reg_ack}]

set_input_delay  {*}$core -max [dict get $budget reg_in] $register_inputs
set_input_delay  {*}$core -min 0.0 $register_inputs
set_output_delay {*}$core -max [dict get $budget reg_out] $register_outputs
set_output_delay {*}$core -min 0.0 $register_outputs

# Timing error to the timing loop
set ted_outputs [get_ports {ted_value[*] ted_valid}]

set_output_delay {*}$core -max [dict get $budget ted] $ted_outputs
set_output_delay {*}$core -min 0.0 $ted_outputs

# Memory BIST
set bist_inputs  [get_ports mbist_start]
set bist_outputs [get_ports {mbist_done mbist_fail}]

set_input_delay  {*}$core -max [dict get $budget bist] $bist_inputs
set_input_delay  {*}$core -min 0.0 $bist_inputs
set_output_delay {*}$core -max [dict get $budget bist] $bist_outputs
set_output_delay {*}$core -min 0.0 $bist_outputs

# Reset and strap
set static_inputs [get_ports {rst_core_n cfg_customer}]

set_input_delay  {*}$core -max [dict get $budget static] $static_inputs
set_input_delay  {*}$core -min 0.0 $static_inputs

# Scan and test
set scan_inputs  [get_ports {scan_in[*] scan_en test_mode}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$core -max [dict get $budget scan] $scan_inputs
set_input_delay  {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max [dict get $budget scan] $scan_outputs
set_output_delay {*}$core -min 0.0 $scan_outputs
