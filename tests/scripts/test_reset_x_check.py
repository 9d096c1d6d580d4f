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


def check(level, name, rtl=None, clock_after_reset=False):
    command = [sys.executable, str(SCRIPT), "--level", level, "--out", str(BUILD / name), "--threads", "3"]
    if rtl:
        command += ["--rtl", str(rtl)]
    if clock_after_reset:
        command.append("--core-clock-after-reset")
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


def northeast_stage1_without_reset(name):
    """The first stage of u_rst_ne alone loses its reset, as a register whose
    reset pin is tied off; u_rst_sw and the host synchronizer keep theirs."""
    rtl = BUILD / name / "rtl"
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", rtl)

    top = rtl / "top" / "itacare.sv"
    text = top.read_text()
    assert text.count("reset_sync u_rst_ne (") == 1, "itacare.sv no longer instantiates u_rst_ne"
    top.write_text(text.replace("reset_sync u_rst_ne (", "reset_sync_ne u_rst_ne ("))

    text = (rtl / "top" / "reset_sync.sv").read_text()
    text = text.replace("module reset_sync (", "module reset_sync_ne (").replace("sync_cell #(", "sync_cell_ne #(")
    (rtl / "top" / "reset_sync_ne.sv").write_text(text)

    text = (rtl / "common" / "sync_cell.sv").read_text()
    stages = ("    always_ff @(posedge clk or negedge rst_n) begin\n"
              "        if (!rst_n) begin\n"
              "            stage1 <= RESET_VALUE;\n"
              "            stage2 <= RESET_VALUE;\n"
              "        end else begin\n"
              "            stage1 <= d;\n"
              "            stage2 <= stage1;\n"
              "        end\n"
              "    end\n")
    split = ("    always_ff @(posedge clk) begin\n"
             "        stage1 <= d;\n"
             "    end\n"
             "\n"
             "    always_ff @(posedge clk or negedge rst_n) begin\n"
             "        if (!rst_n) begin\n"
             "            stage2 <= RESET_VALUE;\n"
             "        end else begin\n"
             "            stage2 <= stage1;\n"
             "        end\n"
             "    end\n")
    assert text.count(stages) == 1, "sync_cell.sv no longer holds the two stages as planted here"
    text = text.replace(stages, split).replace("module sync_cell #(", "module sync_cell_ne #(")
    (rtl / "common" / "sync_cell_ne.sv").write_text(text)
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


def test_rtl_passes_with_core_clock_after_reset():
    result = check("itacare", "itacare_rtl_clock_after_reset", clock_after_reset=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS  reset_x itacare rtl" in result.stdout
    for name in ("n0", "n1", "c0", "c1"):
        assert f"known     u_trx_{name}.rst_core_n" in result.stdout


# With clk_core running in reset the first stage loads 1 before the release
# and the check passes, so the planted fault runs with the clock held.
def test_northeast_stage1_without_reset_fails():
    rtl = northeast_stage1_without_reset("itacare_ne_stage1")
    result = check("itacare", "itacare_ne_stage1", rtl, clock_after_reset=True)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "unknown   u_trx_n0.rst_core_n" in result.stdout
    assert "unknown   u_trx_c0.rst_core_n" in result.stdout
    assert "known     u_trx_n1.rst_core_n" in result.stdout
    assert "known     u_trx_c1.rst_core_n" in result.stdout
    assert "FAIL  reset_x itacare rtl" in result.stdout
