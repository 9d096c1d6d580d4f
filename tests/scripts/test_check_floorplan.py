# -----------------------------------------------------------------------------
# test_check_floorplan.py    Floorplan check on planned and misplaced pins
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
