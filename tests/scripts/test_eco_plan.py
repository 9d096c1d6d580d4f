# -----------------------------------------------------------------------------
# test_eco_plan.py    Spare mapping of a metal-only ECO on small tops
# -----------------------------------------------------------------------------

import json
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "eco_plan"
POINTS = json.loads((CASES / "points.json").read_text())


class Plan:
    def __init__(self, result, folder):
        self.result = result
        self.stdout = result.stdout
        self.folder = folder
        self.connections = {}
        self.new_nets = set()
        self.used_spares = set()
        tcl = folder / "edits.tcl"
        if not tcl.exists():
            return
        text = tcl.read_text()
        for inst, pin, net in re.findall(r"^eco_connect \{(\S+)\} (\S+) \{(\S+)\}$", text, re.M):
            self.connections[(inst, pin)] = net
        self.new_nets = set(re.findall(r"^eco_net \{(\S+)\}$", text, re.M))
        spares = re.search(r"set eco_used_spares \{(.*?)\n\}", text, re.S).group(1)
        self.used_spares = set(re.findall(r"\{(\S+)\}", spares))


def plan(folder, top="top.def", points=None, east=None):
    folder.mkdir(parents=True, exist_ok=True)
    points_file = CASES / "points.json"
    if points is not None:
        points_file = folder / "points.json"
        points_file.write_text(json.dumps(points, indent=2))
    east_file = CASES / "east.v"
    if east is not None:
        east_file = folder / "east.v"
        east_file.write_text(east)
    command = [sys.executable, str(ROOT / "scripts" / "eco_plan.py"), "--def", str(CASES / top),
               "--lef", str(CASES / "cells.lef"), "--points", str(points_file),
               "--patch", f"west={CASES / 'west.v'}", "--patch", f"east={east_file}",
               "--tcl", str(folder / "edits.tcl"), "--report", str(folder / "plan.txt")]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    return Plan(result, folder)


def changed_points(change):
    points = json.loads(json.dumps(POINTS))
    change(points["regions"])
    return points


@pytest.fixture(scope="module")
def base(tmp_path_factory):
    return plan(tmp_path_factory.mktemp("eco_plan"))

# -----------------------------------------------------------------------------
# Patch gates
# -----------------------------------------------------------------------------

def test_plan_passes(base):
    assert base.result.returncode == 0, base.stdout + base.result.stderr
    assert "PASS  eco_plan: 8 spares, 27 nets touched" in base.stdout
    assert (base.folder / "plan.txt").read_text().splitlines()[0] == "region west: 5 gates from eco_west"


def test_gate_takes_nearest_unused_spare_of_its_kind_in_its_region(base):
    # Nearer to the target at (210, 100) than spare_east_0_inv_4 are a used
    # inverter of the east, a nand2 of the east and an inverter of the west.
    assert "gate _0_    sg13g2_inv_4     -> spare_east_0_inv_4 (16.5 um from its target)" in base.stdout
    assert base.connections[("spare_east_0_inv_4", "A")] == "u_tx.ready"
    assert base.connections[("spare_east_0_inv_4", "Y")] == "eco_east_ready_n"
    for other in ("spare_east_2_inv_4", "spare_east_0_nand2_2", "spare_west_2_inv_4"):
        assert other not in base.used_spares


def test_output_takes_every_load_of_the_released_net(base):
    assert base.connections[("u_tx.hold_reg", "D")] == "eco_east_ready_n"
    assert "u_tx.hold_d: 1 loads before, 0 after" in base.stdout


def test_gates_of_a_region_stay_in_it_with_least_wire(base):
    # 601 um is the least half-perimeter sum over all 108 ways of putting
    # the five gates onto the three west groups.
    assert "patch wire, half-perimeter sum: 601 um" in base.stdout
    kinds = {"_3_": "inv_4", "_4_": "nand2_2", "_5_": "inv_4", "_6_": "o21ai_1", "_7_": "o21ai_1"}
    for gate, kind in kinds.items():
        match = re.search(rf"gate {gate} +sg13g2_{kind} +-> (\S+)", base.stdout)
        assert match and re.fullmatch(rf"spare_west_\d_{kind}", match.group(1)), gate
    assert base.connections[("spare_west_0_o21ai_1", "Y")] == "eco_west_status_d"
    assert base.connections[("u_fr.status_reg", "D")] == "eco_west_status_d"


def test_released_net_past_fanout_limit_gets_a_buffer(base):
    # u_fr.disabled drives 7 loads and the patch adds 2
    buffer = "spare_west_1_buf_4"
    assert f"buffer {buffer} drives the patch's 2 loads of u_fr.disabled (disabled), over the fanout limit" \
        in base.stdout
    assert base.connections[(buffer, "A")] == "u_fr.disabled"
    assert base.connections[(buffer, "X")] == "eco_west_disabled_buffered"
    for gate in ("spare_west_0_o21ai_1", "spare_west_1_o21ai_1"):
        assert base.connections[(gate, "B1")] == "eco_west_disabled_buffered"
    assert "u_fr.disabled: 7 loads before, 8 after" in base.stdout


def test_far_net_gets_the_buffer_of_its_gate_group(tmp_path):
    def change(regions):
        regions["east"]["outputs"]["ready_n"] = {"pins": ["u_tx.hold_reg/D", "u_far.flag_reg/D"]}
    result = plan(tmp_path, points=changed_points(change))
    assert result.result.returncode == 0, result.stdout + result.result.stderr
    assert "buffer spare_east_0_buf_4 drives ready_n, 433 um from spare_east_0_inv_4" in result.stdout
    assert result.connections[("spare_east_0_inv_4", "Y")] == "eco_east_ready_n_source"
    assert result.connections[("spare_east_0_buf_4", "A")] == "eco_east_ready_n_source"
    assert result.connections[("spare_east_0_buf_4", "X")] == "eco_east_ready_n"
    assert result.connections[("u_far.flag_reg", "D")] == "eco_east_ready_n"

# -----------------------------------------------------------------------------
# Flag flops
# -----------------------------------------------------------------------------

def test_flag_flop_beside_its_register(base):
    assert "flag 0: spare_west_0_flop at (104.0, 112.0), 12.6 um from u_fr.sync_reg" in base.stdout
    assert base.connections[("spare_west_0_flop", "D")] == "eco_west_flag_d"
    assert base.connections[("spare_west_0_flop", "Q")] == "eco_west_flag_0"
    assert base.connections[("spare_west_0_inv_4", "A")] == "eco_west_flag_0"


def test_flag_nets_have_fanout_to_spare(base):
    # The register's own leaf, reset copy and scan enable copy carry 8 loads
    flop = "spare_west_0_flop"
    assert base.connections[(flop, "CLK")] == "clknet_leaf_1_core_clk"
    assert base.connections[(flop, "RESET_B")] == "rst_core_n_1"
    assert base.connections[(flop, "SCE")] == "scan_en_1"
    assert "clock clknet_leaf_1_core_clk (root core_clk, driven by port)" in base.stdout
    for net in ("clknet_leaf_1_core_clk", "rst_core_n_1", "scan_en_1"):
        assert f"{net}: 3 loads before, 4 after" in base.stdout


def test_flag_stitched_between_scan_neighbours(base):
    assert "scan link u_fr.sync_reg -> spare_west_0_flop -> u_fr.bit_reg[3]" in base.stdout
    assert base.connections[("spare_west_0_flop", "SCD")] == "u_fr.in_sync"
    assert base.connections[("u_fr.bit_reg[3]", "SCD")] == "eco_west_flag_0"


def test_flag_keeps_the_reset_of_its_register(tmp_path):
    # A frame unit register on the host reset sits nearer the flop than the
    # core reset copy with fanout to spare.
    result = plan(tmp_path, top="top_host_reset.def")
    assert result.result.returncode == 0, result.stdout + result.result.stderr
    assert result.connections[("spare_west_0_flop", "RESET_B")] == "rst_core_n_1"


def test_flag_with_every_reset_copy_full_fails(tmp_path):
    result = plan(tmp_path, top="top_resets_full.def")
    assert result.result.returncode == 1, result.stdout + result.result.stderr
    assert "FAIL  eco_plan: no copy of rst_core_n_0, the reset of u_fr.sync_reg, with fanout to spare" \
        in result.stdout

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

EAST_CONSTANTS = """\
module eco_east (ready, ready_n);
  input ready;
  output ready_n;
  sg13g2_o21ai_1 _0_ (.A1(ready), .A2(1'b0), .B1(1'h1), .Y(ready_n));
endmodule
"""


def test_constant_inputs_take_tie_cells(tmp_path):
    # Spare inputs are tied low, so only the constant 1 moves, onto the
    # tie-high cell of the nearest spare flop of the region.
    result = plan(tmp_path, east=EAST_CONSTANTS)
    assert result.result.returncode == 0, result.stdout + result.result.stderr
    assert not [net for net in result.new_nets if "'" in net]
    gate = "spare_east_0_o21ai_1"
    assert (gate, "A2") not in result.connections
    assert f"{gate}/A2 stays on {gate}_tie_net for constant 0" in result.stdout
    assert result.connections[(gate, "B1")] == "spare_east_0_flop_high_tie_net"
    assert result.connections[(gate, "Y")] == "eco_east_ready_n"


def test_unknown_constant_fails(tmp_path):
    result = plan(tmp_path, east=EAST_CONSTANTS.replace("1'b0", "1'bx"))
    assert result.result.returncode == 1, result.stdout + result.result.stderr
    assert "FAIL  eco_plan: eco_east: _0_ pin A2 is on 1'bx, which no tie cell can give" in result.stdout


def test_undriven_new_net_fails(tmp_path):
    east = "module eco_east (ready, ready_n);\n  input ready;\n  output ready_n;\nendmodule\n"
    result = plan(tmp_path, east=east)
    assert result.result.returncode == 1, result.stdout + result.result.stderr
    assert "FAIL  eco_plan: new net eco_east_ready_n has 0 drivers" in result.stdout

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

def test_edit_script_and_areas(base):
    assert base.new_nets == {"eco_east_ready_n", "eco_west_0", "eco_west_1", "eco_west_2",
                             "eco_west_disabled_buffered", "eco_west_flag_0", "eco_west_flag_d",
                             "eco_west_status_d"}
    assert base.used_spares == {"spare_east_0_inv_4", "spare_west_0_flop", "spare_west_0_inv_4",
                                "spare_west_0_o21ai_1", "spare_west_1_buf_4", "spare_west_1_inv_4",
                                "spare_west_1_nand2_2", "spare_west_1_o21ai_1"}
    touched = (base.folder / "touched_nets.txt").read_text().split()
    assert len(touched) == 27 and "spare_west_0_flop_low_tie_net" in touched
    assert (base.folder / "areas.txt").read_text() == "west -4 2 174 182\neast 166 44 286 164\n"


def test_region_without_spares_has_no_area(tmp_path):
    def change(regions):
        regions["east"].update(inputs={}, outputs={}, flags={})
    result = plan(tmp_path, points=changed_points(change), east="module eco_east ();\nendmodule\n")
    assert result.result.returncode == 0, result.stdout + result.result.stderr
    assert "region east uses no spares and has no area to draw" in (tmp_path / "plan.txt").read_text()
    assert (tmp_path / "areas.txt").read_text() == "west -4 2 174 182\n"

# -----------------------------------------------------------------------------
# Failures
# -----------------------------------------------------------------------------

EAST_THREE_INVERTERS = """\
module eco_east (ready, ready_n);
  input ready;
  output ready_n;
  wire _0_;
  wire _1_;
  sg13g2_inv_4 _2_ (.A(ready), .Y(_0_));
  sg13g2_inv_4 _3_ (.A(_0_), .Y(_1_));
  sg13g2_inv_4 _4_ (.A(_1_), .Y(ready_n));
endmodule
"""


def test_no_spare_of_a_kind_left_fails(tmp_path):
    # The east has two unused inverters; the west's are not taken
    result = plan(tmp_path, east=EAST_THREE_INVERTERS)
    assert result.result.returncode == 1, result.stdout + result.result.stderr
    assert "FAIL  eco_plan: no unused spare sg13g2_inv_4 left in east" in result.stdout


def test_no_spare_flop_left_fails(tmp_path):
    def change(regions):
        regions["east"]["flags"] = {str(index): {"beside": "u_tx.ready_reg", "q": f"flag{index}",
                                                 "d": f"flag{index}_d"} for index in range(3)}
    result = plan(tmp_path, points=changed_points(change))
    assert result.result.returncode == 1, result.stdout + result.result.stderr
    assert "FAIL  eco_plan: no unused spare flop in east" in result.stdout


def test_flag_on_gated_clock_fails(tmp_path):
    def change(regions):
        regions["west"]["flags"]["0"]["beside"] = "u_gated.hold_reg"
    result = plan(tmp_path, points=changed_points(change))
    assert result.result.returncode == 1, result.stdout + result.result.stderr
    assert "FAIL  eco_plan: clock root gclk of u_gated.hold_reg is a clock gate" in result.stdout


def test_no_leaf_with_fanout_to_spare_fails_plainly(tmp_path):
    result = plan(tmp_path, top="top_leaves_full.def")
    assert result.result.returncode == 1, result.stdout + result.result.stderr
    assert "FAIL  eco_plan: " in result.stdout
    assert "no leaf of clock core_clk with fanout to spare for the flag beside u_fr.sync_reg" in result.stdout
    assert "Traceback" not in result.result.stderr


def test_no_scan_enable_with_fanout_to_spare_fails_plainly(tmp_path):
    result = plan(tmp_path, top="top_enables_full.def")
    assert result.result.returncode == 1, result.stdout + result.result.stderr
    assert "FAIL  eco_plan: no scan enable net with fanout to spare for the flag beside u_fr.sync_reg" \
        in result.stdout
    assert "Traceback" not in result.result.stderr


def test_flag_beside_a_gate_fails(tmp_path):
    def change(regions):
        regions["west"]["flags"]["0"]["beside"] = "u_fr._20_"
    result = plan(tmp_path, points=changed_points(change))
    assert result.result.returncode == 1, result.stdout + result.result.stderr
    assert "FAIL  eco_plan: u_fr._20_ has no clock net for its flag" in result.stdout


def test_fanout_over_limit_fails(tmp_path):
    def change(regions):
        pins = [f"u_fr.bit_reg[{index}]/D" for index in range(7)] + ["u_fr.sync_reg/D", "u_tx.hold_reg/D"]
        regions["east"]["outputs"]["ready_n"] = {"pins": pins}
    result = plan(tmp_path, points=changed_points(change))
    assert result.result.returncode == 1, result.stdout + result.result.stderr
    assert "FAIL  eco_plan: fanout over the limit of 8: eco_east_ready_n (9)" in result.stdout


def test_assignment_in_patch_fails(tmp_path):
    east = "module eco_east (ready, ready_n);\n  input ready;\n  output ready_n;\n" \
           "  assign ready_n = ~ready;\nendmodule\n"
    result = plan(tmp_path, east=east)
    assert result.result.returncode == 1, result.stdout + result.result.stderr
    assert "FAIL  eco_plan: eco_east: assignments in the patch netlist" in result.stdout
    assert "it must be gates only" in result.stdout


def test_unknown_instance_fails(tmp_path):
    def change(regions):
        regions["west"]["inputs"]["read_n"] = "u_fr._99_/Y"
    result = plan(tmp_path, points=changed_points(change))
    assert result.result.returncode == 1, result.stdout + result.result.stderr
    assert "FAIL  eco_plan: no instance u_fr._99_" in result.stdout
