# -----------------------------------------------------------------------------
# test_scan_flush.py    Scan flush on short stitched netlists
# -----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "scan_flush.py"
CASES = ROOT / "tests" / "cases" / "scan_flush"
BUILD = ROOT / "build" / "checks" / "scan" / "tests"


def flush(netlist, level, name, report=None):
    command = [sys.executable, str(SCRIPT), str(netlist), "--level", level, "--out", str(BUILD / name)]
    if report:
        command += ["--report", str(report)]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def edited_copy(case, name, old, new):
    text = (CASES / case).read_text()
    assert old in text
    path = BUILD / name / case
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text.replace(old, new, 1))
    return path


def test_partition_chains_pass():
    result = flush(CASES / "trx_small.v", "trx", "trx_small", CASES / "trx_small_chains.txt")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS  scan_flush trx: 3 chains" in result.stdout
    for index, length in enumerate([3, 4, 2]):
        assert f"  {index:<6}{length:>8}{length:>8}{length:>10}  pass" in result.stdout


def test_cut_chain_fails():
    netlist = edited_copy("trx_small.v", "trx_cut", ".SCD(b0),", ".SCD(1'b0),")
    result = flush(netlist, "trx", "trx_cut")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL: chain ends after \\b_reg[0]" in result.stdout
    assert "marker never seen at scan_out[1]" in result.stdout
    assert "FAIL  scan_flush trx: chain 1" in result.stdout


def test_report_length_mismatch_fails():
    result = flush(CASES / "trx_small.v", "trx", "trx_report", CASES / "trx_small_chains_short.txt")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "report gives 3 registers" in result.stdout


def test_top_chains_pass():
    result = flush(CASES / "itacare_small.v", "itacare", "itacare_small")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS  scan_flush itacare: 2 chains" in result.stdout
    assert "enters u_trx_n0.scan_in[1], scan_out[3] from u_trx_n0.scan_out[1]" in result.stdout


def test_crossed_partition_outputs_fail():
    netlist = edited_copy("itacare_small.v", "itacare_crossed", "{partition_out_1, scan_out[2]}",
                          "{scan_out[2], partition_out_1}")
    result = flush(netlist, "itacare", "itacare_crossed")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL: partition chain: enters u_trx_n0.scan_in[0], scan_out[2] from u_trx_n0.scan_out[1]" in result.stdout
