# -----------------------------------------------------------------------------
# test_power_breakdown.py    Power tables on a small drawn netlist
# -----------------------------------------------------------------------------

import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "power"


def breakdown(folder):
    command = [sys.executable, str(ROOT / "scripts" / "power_breakdown.py"), str(folder)]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def row(text, label, section="Power by kind"):
    text = text[text.index(section):]
    match = re.search(r"^" + re.escape(label) + r"\s+(.*)$", text, re.M)
    assert match, f"no row {label}"
    return match.group(1).split()


def test_kinds_and_units():
    result = breakdown(CASE)
    assert result.returncode == 0, result.stdout + result.stderr
    assert row(result.stdout, "clock")[0] == "0.002"
    assert row(result.stdout, "sequential")[0] == "0.010"
    assert row(result.stdout, "combinational")[0] == "0.005"
    assert row(result.stdout, "u_alpha")[:3] == ["4", "0.009", "0.002"]
    assert row(result.stdout, "u_beta")[:2] == ["2", "0.007"]
    assert row(result.stdout, "(ports)")[:2] == ["1", "0.001"]
    assert row(result.stdout, "units of the registers fed")[0] == "4"


def test_gating_and_suppressed_cycles():
    result = breakdown(CASE)
    gating = "Register clock gating"
    assert row(result.stdout, "u_alpha", gating) == ["1", "1", "100.0", "75.0"]
    assert row(result.stdout, "total", gating) == ["2", "1", "50.0", "37.5"]


def test_folder_without_groups_fails(tmp_path):
    for name in ("instances.tsv", "netlist.v"):
        shutil.copy(CASE / name, tmp_path / name)
    result = breakdown(tmp_path)
    assert result.returncode == 1
    assert "FAIL  power_breakdown: missing" in result.stdout
    assert "clocks.log" in result.stdout
