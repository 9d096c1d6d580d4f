# -----------------------------------------------------------------------------
# itacare.toml    Top-level sign-off
# -----------------------------------------------------------------------------

include = "signoff/itacare.limits.toml"
design  = "design.json"

# The main run's power is the workload's at 140 MHz in func, with each
# partition at its own main run's power. The 160 MHz power run sets
# power_mode to func160, runs the workload at 6.25 ns and points trx_power
# at the partition's 160 MHz power run.
[vars]
trx_views  = "build/flow/trx/abstract"
trx_power  = "build/signoff/trx/report.json"
power_mode = "func"
power_run  = "test=workload"

# The flow's results for the top; the final names follow its last steps.
[files]
synth = "build/flow/itacare/synth/itacare.v"
def   = "build/flow/itacare/results/ihp-sg13g2/itacare/base/6_final.def"
gds   = "build/flow/itacare/results/ihp-sg13g2/itacare/base/6_final.gds"

# The kit's deck does not find a short space between two TopMetal2 lines
# that are both wider than 5 um (rule TM2.bR). This deck of the project's
# own checks the rule on the whole top, the partitions' layouts included.
[decks]
own = ["signoff/topmetal2_wide_space.drc"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

# Each functional mode names its core period, so that neither grade takes
# the period of the environment that runs it.
[[mode]]
name = "func"
sdc  = ["constraints/itacare_func.sdc", "constraints/itacare.sdc"]
vars = { CORE_PERIOD = "7.142" }

# The 160 MHz grade: the same constraints with the core period alone changed
# and the crossing bounds set again for it.
[[mode]]
name = "func160"
sdc  = ["constraints/itacare_func.sdc", "constraints/itacare.sdc"]
vars = { CORE_PERIOD = "6.250" }

[[mode]]
name = "shift"
sdc  = ["constraints/itacare_shift.sdc", "constraints/itacare_scan.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/itacare_capture.sdc", "constraints/itacare_scan.sdc"]

# -----------------------------------------------------------------------------
# 160 MHz grade limits
# -----------------------------------------------------------------------------

# The specification's limits bind func. The 160 MHz grade keeps them in
# nanoseconds, with the core clock at 6.25 ns.
[[timing.clock]]
name           = "clk_core"
modes          = ["func160"]
period_ns      = 6.25
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = "clk_host"
modes          = ["func160"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name      = "afe_*"
modes     = ["func160"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "phase_*"
modes     = ["func160"]
output_ns = [0.0, 3.2]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "host_*"
modes     = ["func160"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name    = "*"
modes   = ["func160"]
driver  = "sg13g2_buf_4"
load_ff = 20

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
report = "$trx_power"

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
modes  = ["func", "func160"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer, one for the host domain and one for each core region"

[[crossing]]
scheme = "static"
from   = ["scan_in*"]
modes  = ["func", "func160"]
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
names  = ["host_wdata[25]", "host_wdata[26]", "host_wdata[27]", "host_wdata[28]", "host_wdata[29]",
          "host_wdata[30]", "host_wdata[31]"]
reason = "no register has a writable field above bit 24 (usable_cycles in LOOP_TIMING), so write data bits 31 to 25 reach nothing"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Six taps a rail on the TopMetal2 edge rails, where the flow puts the
# supply pins: at a sixth, a half and five sixths of the edge's span (the
# north span stops at the keep-out), on the 5 nm grid. The points are the
# pins' centres in the routed top of 3,416.16 x 2,277.24 um, as printed by
# scripts/supply_sources.py, which make signoff runs again to compare them.
[power]
mode     = "$power_mode"
workload = "$power_run"

[power.sources]
VDD = [
    ["TopMetal2",  502.695, 2269.83], ["TopMetal2", 1508.08, 2269.83], ["TopMetal2", 2513.465, 2269.83],
    ["TopMetal2",  569.36,    19.41], ["TopMetal2", 1708.08,   19.41], ["TopMetal2", 2846.80,   19.41],
]
VSS = [
    ["TopMetal2",  502.695, 2257.83], ["TopMetal2", 1508.08, 2257.83], ["TopMetal2", 2513.465, 2257.83],
    ["TopMetal2",  569.36,     7.41], ["TopMetal2", 1708.08,    7.41], ["TopMetal2", 2846.80,    7.41],
]

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

# Review findings on the register port, each with its fix reverted in the RTL

[[fault]]
name  = "stale_ack_after_host_reset"
patch = "tests/faults/stale_ack_after_host_reset.patch"
fails = "bench:run/test=traffic"

[[fault]]
name  = "withdrawn_ack_passed"
patch = "tests/faults/withdrawn_ack_passed.patch"
fails = "bench:run/test=host_withdraw"

# The project's own checks on a damaged copy of the routed top

[[fault]]
name    = "cell_in_keepout"
build   = "python3 tests/faults/cell_in_keepout.py build/flow/itacare/results/ihp-sg13g2/itacare/base/6_final.def"
command = "python3 scripts/check_floorplan.py --level itacare --config flow/itacare/config.mk --def build/flow/itacare/results/ihp-sg13g2/itacare/base/6_final.def --lef build/flow/trx/abstract/trx.lef"
says    = "lies in the keep-out"
needs   = ["build/flow/itacare/results/ihp-sg13g2/itacare/base/6_final.def", "build/flow/trx/abstract/trx.lef"]

# A partition parasitics file cut short stops the flat timing run
[[fault]]
name    = "partition_spef_cut"
build   = "python3 tests/faults/cut_spef.py build/flow/trx/results/ihp-sg13g2/trx/base/6_final.spef"
command = "make flat-timing"
says    = "flat-timing] Error"
needs   = ["build/flow/trx/results/ihp-sg13g2/trx/base/6_final.spef", "build/flow/trx/results/ihp-sg13g2/trx/base/6_final.v",
           "build/flow/itacare/results/ihp-sg13g2/itacare/base/6_final.spef", "build/flow/itacare/results/ihp-sg13g2/itacare/base/6_final.v"]

# Review finding R13 on the timing loop, its fix reverted in the RTL
[[fault]]
name  = "loop_error_in_phase_lsbs"
patch = "tests/faults/loop_error_in_phase_lsbs.patch"
fails = "bench:run/test=loop_steps"

# A supply tap moved in the routed top no longer meets its listed source
[[fault]]
name    = "supply_tap_moved"
build   = "python3 tests/faults/edit_supply_pin.py build/flow/itacare/results/ihp-sg13g2/itacare/base/6_final.def --move 10"
command = "python3 scripts/supply_sources.py build/flow/itacare/results/ihp-sg13g2/itacare/base/6_final.def --check signoff/itacare.toml"
says    = "FAIL  supply_sources"
needs   = ["build/flow/itacare/results/ihp-sg13g2/itacare/base/6_final.def"]

# The flat drop check runs on the small two-level grid of its own tests,
# whose powers the test writes, so that it needs no sign-off run; a tap
# removed from the top fails the grid that passes whole.
[[fault]]
name    = "flat_drop_tap_removed"
build   = "python3 tests/faults/edit_supply_pin.py tests/cases/flat_drop/itacare.def --remove"
command = "python3 -m pytest -q tests/scripts/test_flat_drop.py -k connected_grid_passes"
says    = "FLATDROP FAIL"

# A core clock period cut short makes the flat timing run fail on its slack
[[fault]]
name    = "flat_timing_period_cut"
build   = "sed -i 's/-period [$]core_period/-period 5.000/' constraints/itacare.sdc"
command = "make flat-timing"
says    = "FLAT FAIL negative slack"
needs   = ["build/flow/trx/results/ihp-sg13g2/trx/base/6_final.spef", "build/flow/trx/results/ihp-sg13g2/trx/base/6_final.v",
           "build/flow/itacare/results/ihp-sg13g2/itacare/base/6_final.spef", "build/flow/itacare/results/ihp-sg13g2/itacare/base/6_final.v"]

# Review finding C3 shows at no port in simulation, where a reset clears
# every command bit at once, so the check is structural: the synthesized
# top's host-side command registers must keep their reset pins tied off.
[[fault]]
name    = "host_command_reset"
patch   = "tests/faults/host_command_reset.patch"
command = "make no-reset-check"
says    = "FAIL  no_reset"
needs   = ["build/flow/trx/abstract/trx_slow.lib"]
