# -----------------------------------------------------------------------------
# itacare.toml    Top-level sign-off
# -----------------------------------------------------------------------------

include = "signoff/itacare.limits.toml"
design  = "design.json"

[vars]
trx_views = "build/flow/trx/abstract"

# The flow's results for the top; the final names follow its last steps.
[files]
synth = "build/flow/itacare/synth/itacare.v"
def   = "build/flow/itacare/results/ihp-sg13g2/itacare/base/6_final.def"
gds   = "build/flow/itacare/results/ihp-sg13g2/itacare/base/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/itacare_func.sdc", "constraints/itacare.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/itacare_shift.sdc", "constraints/itacare_scan.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/itacare_capture.sdc", "constraints/itacare_scan.sdc"]

# -----------------------------------------------------------------------------
# Partition and memories
# -----------------------------------------------------------------------------

# The hardened partition's abstract and one timing view for each corner. An
# early run can point trx_views at the views of a placed partition.
[[macro]]
name = "trx"
lef  = "$trx_views/trx.lef"
gds  = "build/flow/trx/results/ihp-sg13g2/trx/base/6_final.gds"
lib  = { slow = "$trx_views/trx_slow.lib", typical = "$trx_views/trx_typ.lib", fast = "$trx_views/trx_fast.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_host.req_cross", "u_host.ack_cross"]
reason = "request and acknowledge levels of the register port, each through its own two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from   = ["u_host.cmd_we", "u_host.cmd_addr", "u_host.cmd_wdata", "u_host.core_rdata"]
reason = "command, address and write data are held from the request's start and taken through a clock gate that the synchronized request enables; read data is held from completion and taken through one that the synchronized acknowledge enables"

# Test mode holds both reset inputs off their synchronizers, so the raw resets
# reach a register only in functional mode.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_host_n"]
to     = ["u_test.*", "u_rst_ne.*"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer, one for the host domain and one for each core region"

[[crossing]]
scheme = "static"
from   = ["scan_in*"]
modes  = ["func"]
reason = "scan inputs carry no data in functional mode, where scan_en is 0"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan registers are swapped in after the floorplan and stitched after global placement"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Six taps a rail on the TopMetal2 edge rails. The x positions are the
# specification's estimates. The heights are the rail centres of the top's
# grid on its present die, and move with the die's height.
[power.sources]
VDD = [
    ["TopMetal2",  480.0, 2323.69], ["TopMetal2", 1430.0, 2323.69], ["TopMetal2", 2380.0, 2323.69],
    ["TopMetal2",  540.0,   19.50], ["TopMetal2", 1630.0,   19.50], ["TopMetal2", 2720.0,   19.50],
]
VSS = [
    ["TopMetal2",  480.0, 2314.69], ["TopMetal2", 1430.0, 2314.69], ["TopMetal2", 2380.0, 2314.69],
    ["TopMetal2",  540.0,   10.50], ["TopMetal2", 1630.0,   10.50], ["TopMetal2", 2720.0,   10.50],
]
