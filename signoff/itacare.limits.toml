# -----------------------------------------------------------------------------
# itacare.limits.toml    Top-level limits from the specification
# -----------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 24000

# The 2% drop holds at 1.25 times the workload's power, so 1.6% at the
# workload, shared as 1.1% at the top and 0.5% in the partition.
[limits]
ir_drop_pct = 1.1

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

[timing]
max_delay_ns = 7.0

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = "clk_host"
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = "clk_scan"
modes          = ["shift", "capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.2]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

[[timing.port]]
name      = "afe_*"
modes     = ["func"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "phase_*"
modes     = ["func"]
output_ns = [0.0, 3.2]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "host_*"
modes     = ["func"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "sg13g2_buf_4"
load_ff = 20

# -----------------------------------------------------------------------------
# Testbench figures
# -----------------------------------------------------------------------------

[[goal]]
figure = "bench_payload_kbps"
min    = 5696

[[goal]]
figure = "bench_max_loop_latency_cycles"
max    = 30

[[goal]]
figure = "bench_max_symbol_cycles"
max    = 96

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The 3:2 die that two columns of 52% partitions give (RTL freeze).
[[goal]]
figure = "die_area_um2"
max    = 7860000
