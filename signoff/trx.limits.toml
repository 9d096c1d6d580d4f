# -----------------------------------------------------------------------------
# trx.limits.toml    Transceiver partition limits from the specification
# -----------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 36000

# The partition's share of the 1.6% drop allowed at the workload's power.
[limits]
ir_drop_pct = 0.5

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[decks]
density = true

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = "clk_scan"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.2]

# -----------------------------------------------------------------------------
# Testbench figures
# -----------------------------------------------------------------------------

[[goal]]
figure = "bench_max_symbol_cycles"
max    = 96

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The partition's outline at 52% utilization of cells and SRAMs (RTL freeze).
[[goal]]
figure = "die_area_um2"
max    = 1480000
