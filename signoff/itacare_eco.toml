# -----------------------------------------------------------------------------
# itacare_eco.toml    Top-level sign-off of release 1.1, the metal-only ECO
# -----------------------------------------------------------------------------

# The same limits as release 1.0's top. The design is the patched copy that
# make eco-sources writes under build/eco.
include = "signoff/itacare.limits.toml"
design  = "build/eco/design.json"

[vars]
trx_views = "build/flow/trx/abstract"

# The ECO stage's results, the flow's eco variant; synth is the patched RTL
# synthesized, which the ECO's netlist is proved equal to.
[files]
synth = "build/eco/synth/itacare.v"
def   = "build/flow/itacare/results/ihp-sg13g2/itacare/eco/6_final.def"
gds   = "build/flow/itacare/results/ihp-sg13g2/itacare/eco/6_final.gds"

# -----------------------------------------------------------------------------
# Metal-only change
# -----------------------------------------------------------------------------

# Against the rebuilt release layout: ports, pins and their order, outline,
# placement and base layers stay, and the top metal and its via stay as
# released, fill included. The routing layers below them carry the change.
[frozen]
start  = "build/flow/itacare/results/ihp-sg13g2/itacare/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "release 1.1 is a metal-only ECO on release 1.0's routed top: spare cells are reconnected and the changed nets routed again, and no cell is added, removed or moved"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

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
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lock-up latches between scan chain segments of different clock trees, open while the launching clock is low"

[[allow]]
what   = "unread_input"
names  = ["host_wdata[22]", "host_wdata[23]", "host_wdata[24]", "host_wdata[25]", "host_wdata[26]",
          "host_wdata[27]", "host_wdata[28]", "host_wdata[29]", "host_wdata[30]", "host_wdata[31]"]
reason = "no register has a writable field above bit 21 (the loop limit in LOOP_GAIN), so write data bits 31 to 22 reach nothing"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Six taps a rail on the TopMetal2 edge rails, where the flow puts the
# supply pins: at a sixth, a half and five sixths of the edge's span (the
# north span stops at the keep-out), on the 5 nm grid. The points are the
# pins' centres in the routed top of 3,426.72 x 2,284.38 um, as printed by
# scripts/supply_sources.py, which make signoff runs again to compare them.
[power.sources]
VDD = [
    ["TopMetal2",  504.455, 2273.97], ["TopMetal2", 1513.36, 2273.97], ["TopMetal2", 2522.265, 2273.97],
    ["TopMetal2",  571.12,    19.41], ["TopMetal2", 1713.36,   19.41], ["TopMetal2", 2855.60,   19.41],
]
VSS = [
    ["TopMetal2",  504.455, 2264.97], ["TopMetal2", 1513.36, 2264.97], ["TopMetal2", 2522.265, 2264.97],
    ["TopMetal2",  571.12,    10.41], ["TopMetal2", 1713.36,   10.41], ["TopMetal2", 2855.60,   10.41],
]


# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

# The ECO rebuilt with the clears of directions 0 and 2 left unconnected: the
# traffic run's sync-loss phase clears both flags on the final netlist
[[fault]]
name  = "eco_clear_unconnected"
patch = "tests/faults/eco_clear_unconnected.patch"
build = "make eco-stage"
fails = "gatesim:final/test=traffic"
needs = ["build/flow/itacare/results/ihp-sg13g2/itacare/base/6_final.odb", "build/flow/itacare/results/ihp-sg13g2/itacare/base/6_final.def", "build/flow/itacare/results/ihp-sg13g2/itacare/base/5_route.sdc", "build/flow/itacare/results/ihp-sg13g2/itacare/base/6_1_fill.sdc",
         "build/flow/itacare/blocks.gds", "build/flow/trx/abstract/trx.lef", "build/flow/trx/abstract/trx_slow.lib",
         "build/flow/trx/abstract/trx_typ.lib", "build/flow/trx/abstract/trx_fast.lib"]

# A cell of the ECO's layout moved by one site: no longer a metal-only change
[[fault]]
name  = "eco_cell_moved"
build = "python3 tests/faults/move_cell.py build/flow/itacare/results/ihp-sg13g2/itacare/eco/6_final.def"
fails = "frozen"
needs = ["build/flow/itacare/results/ihp-sg13g2/itacare/eco/6_final.def", "build/flow/itacare/results/ihp-sg13g2/itacare/base/6_final.def"]
