# -----------------------------------------------------------------------------
# trx.toml    Transceiver partition sign-off
# -----------------------------------------------------------------------------

include = "signoff/trx.limits.toml"
design  = "designs/trx.json"

# The main run's power is the workload's at 140 MHz in func. The 160 MHz
# power run sets power_mode to func160 and runs the workload at 6.25 ns.
[vars]
power_mode = "func"
power_run  = "test=workload"

# The flow's results for the partition; the final names follow its last steps.
[files]
synth = "build/flow/trx/synth/trx.v"
def   = "build/flow/trx/results/ihp-sg13g2/trx/base/6_final.def"
gds   = "build/flow/trx/results/ihp-sg13g2/trx/base/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

# Each functional mode names its core period, so that neither grade takes
# the period of the environment that runs it.
[[mode]]
name = "func"
sdc  = ["constraints/trx_func.sdc", "constraints/trx.sdc"]
vars = { CORE_PERIOD = "7.142" }

# The 160 MHz grade, with the partition's port budgets split again for it
[[mode]]
name = "func160"
sdc  = ["constraints/trx_func.sdc", "constraints/trx.sdc"]
vars = { CORE_PERIOD = "6.250" }

[[mode]]
name = "shift"
sdc  = ["constraints/trx_shift.sdc", "constraints/trx_scan.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# The AFE ports take the top's budget plus the route from the top's pins.
[[timing.port]]
name      = ["afe_*"]
modes     = ["func"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver    = "sg13g2_buf_4"
load_ff   = 20

# The reset and the strap keep the time that the partition takes at 6.25 ns.
[[timing.port]]
name      = ["rst_core_n", "cfg_customer"]
modes     = ["func"]
input_ns  = [0.0, 3.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Ports that meet the top's registers split the period with them.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver    = "sg13g2_buf_4"
load_ff   = 20

# At 6.25 ns the top takes most of the period for the register read data,
# and the partition most of it for the reset and the strap.
[[timing.clock]]
name           = "clk_core"
modes          = ["func160"]
period_ns      = 6.25
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name      = ["afe_*"]
modes     = ["func160"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = ["reg_rdata*", "reg_ack"]
modes     = ["func160"]
output_ns = [0.0, 4.8]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = ["rst_core_n", "cfg_customer"]
modes     = ["func160"]
input_ns  = [0.0, 2.4]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = ["*"]
modes     = ["func160"]
input_ns  = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver    = "sg13g2_buf_4"
load_ff   = 20

# In shift every port takes the top's budget plus the longest scan route.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# -----------------------------------------------------------------------------
# Memories and scan
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan registers are swapped in after the floorplan and stitched after global placement"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition interface carries test_mode as a static input; the top's clock muxes select the test clock, so the partition has no logic on it"

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

# Review findings on the partition, each with its fix reverted in the RTL

[[fault]]
name  = "echo_pass_after_slicer"
patch = "tests/faults/echo_pass_after_slicer.patch"
fails = "bench:run/test=min_interval"

[[fault]]
name  = "coef_high_reread"
patch = "tests/faults/coef_high_reread.patch"
fails = "bench:run/test=coef_access"

[[fault]]
name  = "bist_without_stop"
patch = "tests/faults/bist_without_stop.patch"
fails = "bench:run/test=bist"

[[fault]]
name  = "ted_valid_without_lock"
patch = "tests/faults/ted_valid_without_lock.patch"
fails = "bench:run/test=pair_retrain"

[[fault]]
name  = "no_clear_after_reset"
patch = "tests/faults/no_clear_after_reset.patch"
fails = "bench:run/test=core_reset"

# The project's own checks on a damaged copy of the routed partition

[[fault]]
name    = "spare_group_moved"
build   = "python3 tests/faults/move_spare_group.py build/flow/trx/results/ihp-sg13g2/trx/base/6_final.def"
command = "python3 scripts/spare_distance.py build/flow/trx/results/ihp-sg13g2/trx/base/6_final.def"
says    = "cells over 150 um from a spare cell"
needs   = ["build/flow/trx/results/ihp-sg13g2/trx/base/6_final.def"]

[[fault]]
name    = "scan_chain_cut"
build   = "python3 tests/faults/break_scan_chain.py build/flow/trx/results/ihp-sg13g2/trx/base/6_final.v"
command = "python3 scripts/scan_flush.py build/flow/trx/results/ihp-sg13g2/trx/base/6_final.v --level trx"
says    = "FAIL  scan_flush trx"
needs   = ["build/flow/trx/results/ihp-sg13g2/trx/base/6_final.v"]

[[fault]]
name    = "mbist_done_reset_lost"
build   = "python3 tests/faults/drop_register_reset.py build/flow/trx/results/ihp-sg13g2/trx/base/6_final.v u_mbist.mbist_done"
command = "python3 tools/reset_x_check.py --level trx --netlist build/flow/trx/results/ihp-sg13g2/trx/base/6_final.v"
says    = "signals unknown or unsampled after reset"
needs   = ["build/flow/trx/results/ihp-sg13g2/trx/base/6_final.v"]

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

[power]
mode     = "$power_mode"
workload = "$power_run"
