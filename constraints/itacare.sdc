# -----------------------------------------------------------------------------
# itacare.sdc    Top level on the core and host clocks
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Core and host clocks
# -----------------------------------------------------------------------------

# One layout serves two speed grades. CORE_PERIOD selects the 160 MHz
# grade's 6.250 ns; without it the 140 MHz grade is timed. The host clock
# is 25 MHz in both.
set core_period 7.142
if { [info exists ::env(CORE_PERIOD)] } { set core_period $::env(CORE_PERIOD) }

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_host -period 40.0         [get_ports clk_host]

set_clock_uncertainty -setup 0.20 [get_clocks {clk_core clk_host}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_host}]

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

# Budgets count from the mean clock arrival at the top's own registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set host [at_mean_arrival clk_host]

# AFE sample ports
set afe_inputs  [get_ports {afe_*_rx_data[*] afe_*_rx_valid afe_*_tx_req}]
set afe_outputs [get_ports {afe_*_tx_data[*]}]

set_input_delay  {*}$core -max 2.9 $afe_inputs
set_input_delay  {*}$core -min 0.0 $afe_inputs
set_output_delay {*}$core -max 2.9 $afe_outputs
set_output_delay {*}$core -min 0.0 $afe_outputs

# Phase command
set phase_outputs [get_ports {phase_cmd[*] phase_valid}]

set_output_delay {*}$core -max 3.2 $phase_outputs
set_output_delay {*}$core -min 0.0 $phase_outputs

# Host register port
set host_inputs  [get_ports {host_req host_we host_addr[*] host_wdata[*]}]
set host_outputs [get_ports {host_rdata[*] host_ack}]

set_input_delay  {*}$host -max 20.0 $host_inputs
set_input_delay  {*}$host -min  0.0 $host_inputs
set_output_delay {*}$host -max 20.0 $host_outputs
set_output_delay {*}$host -min  0.0 $host_outputs

# Test inputs
# Both are static in every signed-off mode, where case analysis holds them.
# The flow times them on the core clock, so that the scan enable and the reset
# bypass get buffer trees and shift paths get hold repair.
set test_inputs [get_ports {test_mode scan_en}]

set_input_delay  {*}$core -max 1.0 $test_inputs
set_input_delay  {*}$core -min 0.0 $test_inputs

# -----------------------------------------------------------------------------
# Crossing bounds
# -----------------------------------------------------------------------------

# Each bound is one core period where the core clock takes the data, and the
# 140 MHz grade's 7.0 ns where the host clock or no clock does, since the
# host clock is the same in both grades. An unknown period stops here.
set bound [dict get {
    7.142 {to_core 7.0  to_host 7.0 reset 7.0  scan 7.0}
    6.250 {to_core 6.25 to_host 7.0 reset 6.25 scan 7.0}
} $core_period]

# -----------------------------------------------------------------------------
# Register port crossing
# -----------------------------------------------------------------------------

# The host and core clocks are asynchronous. A path from the host side ends on
# the request synchronizer or on a command register that the synchronized
# request enables after its two stages, so it keeps a bound of one core
# period in place of a setup check.
set_max_delay [dict get $bound to_core] -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_core]
# Hold between asynchronous clocks has no meaning for these paths.
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_core]

# A path from the core side ends on the acknowledge synchronizer or on the read
# data register that the synchronized acknowledge enables after its two
# stages, and is bounded alike.
set_max_delay [dict get $bound to_host] -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_host]
# Hold between asynchronous clocks has no meaning for these paths.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_host]

# -----------------------------------------------------------------------------
# Reset inputs
# -----------------------------------------------------------------------------

# Both resets are asserted asynchronously and reach only their synchronizers,
# so each input keeps a bound of one core period in place of a recovery check.
set_max_delay [dict get $bound reset] -ignore_clock_latency -from [get_ports {rst_core_n rst_host_n}]
# A release close to a clock edge only delays the synchronized reset by one
# cycle, so removal is not checked.
set_false_path -hold -from [get_ports {rst_core_n rst_host_n}]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# Scan ports carry no data in functional operation, where scan_en is 0, so
# each keeps a bound in place of a port budget.
set_max_delay [dict get $bound scan] -ignore_clock_latency -from [get_ports {scan_in[*]}]
# Scan inputs are static in functional operation, so hold is not checked
# against the functional clocks.
set_false_path -hold -from [get_ports {scan_in[*]}] -to [get_clocks {clk_core clk_host}]
# Scan outputs show only what the tester reads in shift mode.
set_max_delay [dict get $bound scan] -ignore_clock_latency -to [get_ports {scan_out[*]}]
# Scan outputs are read only in shift mode, so hold is not checked against
# the functional clocks.
set_false_path -hold -from [get_clocks {clk_core clk_host}] -to [get_ports {scan_out[*]}]
