# -----------------------------------------------------------------------------
# test_power_grades.py    Partition power as the top counts it
# -----------------------------------------------------------------------------

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "power_grades.py"

PARTS = ["u_trx_n0", "u_trx_n1", "u_trx_c0", "u_trx_c1"]


def write_report(folder, power_mw, rows=None):
    folder.mkdir(parents=True)
    (folder / "report.json").write_text(json.dumps({"figures": {"power_mw": power_mw}}))
    if rows is not None:
        (folder / "power").mkdir()
        lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
        lines += [f"{name}\tcell\t0\t0\t0\t{watts}" for name, watts in rows.items()]
        (folder / "power" / "instances.tsv").write_text("\n".join(lines) + "\n")


# A top whose partitions sit in their rows (a full partition run) or whose
# rows are empty with the figure in the total (macro_mw)
def top_rows(partition_w, other_w):
    rows = {part: partition_w for part in PARTS}
    rows["u_host.u_reg"] = other_w
    return rows


def run(tmp_path):
    arguments = [str(tmp_path / name / "report.json") for name in ("trx", "top", "trx160", "top160")]
    return subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True, check=False)


def test_both_ways_of_counting_pass(tmp_path):
    write_report(tmp_path / "trx", 24.0)
    write_report(tmp_path / "top", 99.5, top_rows(0.024, 0.0035))
    write_report(tmp_path / "trx160", 27.6)
    write_report(tmp_path / "top160", 114.4, top_rows(0.0, 0.004))
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "func160  trx   27.60 mW  itacare  114.40 mW  partitions counted at 27.60 mW each" in result.stdout


def test_partition_counted_at_nothing_fails(tmp_path):
    write_report(tmp_path / "trx", 24.0)
    write_report(tmp_path / "top", 99.5, top_rows(0.024, 0.0035))
    write_report(tmp_path / "trx160", 27.6)
    write_report(tmp_path / "top160", 4.0, top_rows(0.0, 0.004))
    result = run(tmp_path)
    assert result.returncode == 1
    assert "func160: the top counts a partition at 0.00 mW against 27.60 mW" in result.stdout


def test_partition_counted_at_other_grade_fails(tmp_path):
    write_report(tmp_path / "trx", 24.0)
    write_report(tmp_path / "top", 99.5, top_rows(0.024, 0.0035))
    write_report(tmp_path / "trx160", 27.6)
    write_report(tmp_path / "top160", 100.0, top_rows(0.024, 0.004))
    result = run(tmp_path)
    assert result.returncode == 1
    assert "func160: the top counts a partition at 24.00 mW" in result.stdout


def test_missing_partition_row_fails(tmp_path):
    rows = top_rows(0.024, 0.0035)
    del rows["u_trx_c1"]
    write_report(tmp_path / "trx", 24.0)
    write_report(tmp_path / "top", 99.5, rows)
    write_report(tmp_path / "trx160", 27.6)
    write_report(tmp_path / "top160", 114.4, top_rows(0.0, 0.004))
    result = run(tmp_path)
    assert result.returncode == 1
    assert "u_trx_c1 not in" in result.stdout


def test_missing_report_fails(tmp_path):
    write_report(tmp_path / "trx", 24.0)
    write_report(tmp_path / "top", 99.5, top_rows(0.024, 0.0035))
    write_report(tmp_path / "trx160", 27.6)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "no report" in result.stdout
