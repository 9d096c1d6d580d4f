# -----------------------------------------------------------------------------
# test_spare_distance.py    Spare-cell check on small placements
# -----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "spare_distance"


def check(case, *options):
    command = [sys.executable, str(ROOT / "scripts" / "spare_distance.py"), str(CASES / case), *options]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def test_covered_placement_passes():
    result = check("spares_placed.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS  spare_distance" in result.stdout
    assert "90.7   um, u_logic.cell_0 (sg13g2_inv_1) at (25.7, 26.9) to spare_core_0_nand2_2" in result.stdout


def test_far_cell_fails():
    result = check("spares_far_cell.def")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL  spare_distance: 1 cells over 150 um from a spare cell, worst 357.2 um at u_logic.far_cell" \
        in result.stdout


def test_open_spare_input_fails():
    result = check("spares_input_open.def")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "first spare_core_3_nand2_2/B" in result.stdout


def test_missing_spares_fail():
    result = check("spares_missing.def")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL  spare_distance: no spare cells named spare_*" in result.stdout


def test_small_spare_area_fails():
    result = check("spares_small_area.def")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "spare area 1.96% of cell area, under 2.0%" in result.stdout


def test_other_pattern_finds_no_spares():
    result = check("spares_placed.def", "--pattern", "eco_*")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "no spare cells named eco_*" in result.stdout


def test_used_spare_left_out_after_an_eco():
    # The spare with an input off its tie cell counts as used, with its tie,
    # and the distance to the unused spares left fails.
    result = check("spares_input_open.def", "--unused-only")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "spare cells used               2" in result.stdout
    assert "not on a tie cell" not in result.stdout
    assert "7 cells over 150 um from a spare cell, worst 213.3 um" in result.stdout


def test_listed_shortfall_is_open(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("# open items\nlevel:spare_share  share under 2% after an ECO\n")
    result = check("spares_small_area.def", "--pending", str(pending), "--open-key", "level:spare_share")
    assert result.returncode == 3, result.stdout + result.stderr
    assert "OPEN  spare_distance: spare area 1.96% of cell area, under 2.0%" in result.stdout


def test_unlisted_shortfall_fails(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("other:spare_share  another level's row\n")
    result = check("spares_small_area.def", "--pending", str(pending), "--open-key", "level:spare_share")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL  spare_distance: spare area 1.96%" in result.stdout


def test_open_key_without_pending_list_fails(tmp_path):
    result = check("spares_small_area.def", "--pending", str(tmp_path / "missing"), "--open-key", "level:spare_share")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "no pending list" in result.stdout
