# -----------------------------------------------------------------------------
# trx.toml    Transceiver partition sign-off
# -----------------------------------------------------------------------------

include = "signoff/trx.limits.toml"
design  = "designs/trx.json"

# The flow's results for the partition; the final names follow its last steps.
[files]
synth = "build/flow/trx/synth/trx.v"
def   = "build/flow/trx/results/ihp-sg13g2/trx/base/6_final.def"
gds   = "build/flow/trx/results/ihp-sg13g2/trx/base/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/trx_func.sdc", "constraints/trx.sdc"]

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

# Ports that meet the top's registers split the period with them.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]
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
