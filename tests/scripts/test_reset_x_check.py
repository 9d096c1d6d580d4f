# -----------------------------------------------------------------------------
# test_reset_x_check.py    Reset check on the RTL and on missing resets
# -----------------------------------------------------------------------------

import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "tools" / "reset_x_check.py"
BUILD = ROOT / "build" / "checks" / "reset_x" / "tests"


def check(level, name, rtl=None):
    command = [sys.executable, str(SCRIPT), "--level", level, "--out", str(BUILD / name)]
    if rtl:
        command += ["--rtl", str(rtl)]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def without_reset(name, file, line):
    rtl = BUILD / name / "rtl"
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", rtl)
    path = rtl / file
    text = path.read_text()
    assert line in text, f"{file} no longer holds {line.strip()}"
    path.write_text(text.replace(line, "", 1))
    return rtl


@pytest.mark.parametrize("level", ["trx", "itacare"])
def test_rtl_passes(level):
    result = check(level, f"{level}_rtl")
    assert result.returncode == 0, result.stdout + result.stderr
    assert f"PASS  reset_x {level} rtl" in result.stdout


def test_missing_partition_reset_fails():
    rtl = without_reset("trx_mbist_done", "trx/trx_mbist.sv", "            mbist_done <= 1'b0;\n")
    result = check("trx", "trx_mbist_done", rtl)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "unknown   mbist_done" in result.stdout
    assert "FAIL  reset_x trx rtl" in result.stdout


def test_missing_top_reset_fails():
    rtl = without_reset("itacare_phase_cmd", "top/timing_loop.sv", "            phase_cmd <= '0;\n")
    result = check("itacare", "itacare_phase_cmd", rtl)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "unknown   phase_cmd" in result.stdout
    assert "FAIL  reset_x itacare rtl" in result.stdout
