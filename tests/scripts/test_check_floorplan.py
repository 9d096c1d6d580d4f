# -----------------------------------------------------------------------------
# test_check_floorplan.py    Floorplan check on pins and the die outline
# -----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "floorplan"


def check(case):
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--level", "trx",
               "--config", str(CASES / "config.mk"), "--def", str(CASES / case)]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def test_planned_placement_passes():
    result = check("trx_placed.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "FAIL" not in result.stdout


def test_pin_on_wrong_edge_fails():
    result = check("trx_afe_pin_east.def")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL  pins" in result.stdout
    assert "afe_rx_valid is on the east edge" in result.stdout
    assert "the plan puts it on the west edge" in result.stdout


def check_top(case):
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--level", "itacare",
               "--config", str(ROOT / "flow" / "itacare" / "config.mk"), "--def", str(CASES / case)]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def test_top_die_at_three_to_two_passes_outline():
    result = check_top("itacare_die_3_2.def")
    assert "PASS  outline" in result.stdout, result.stdout + result.stderr


def test_top_die_of_release_2_0_fails_outline():
    result = check_top("itacare_die_2_0.def")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL  outline" in result.stdout
    assert "the height is +11.14 um from 2277.44 um" in result.stdout
