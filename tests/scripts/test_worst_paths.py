# -----------------------------------------------------------------------------
# test_worst_paths.py    Worst paths read from small timing reports
# -----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "worst_paths.py"

PATH = """Startpoint: {start} (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: {end}
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core

                                        7.0000   data required time
-------------------------------------------------------------------------------------
                                        {slack}   slack ({verdict})

"""


def write_run(folder, hold_text=None):
    corner = folder / "timing" / "func" / "slow_1p08V_125C"
    corner.mkdir(parents=True)
    setup = "".join(PATH.format(start=f"a{index}", end=f"b{index}", slack=slack, verdict="MET")
                    for index, slack in enumerate(["0.5000", "0.1000", "0.3000", "0.2000"]))
    (corner / "setup.rpt").write_text(setup)
    (corner / "hold.rpt").write_text(hold_text if hold_text is not None else
                                     PATH.format(start="c", end="d", slack="-0.0100", verdict="VIOLATED"))


def run(folder):
    return subprocess.run([sys.executable, str(SCRIPT), str(folder)], capture_output=True, text=True, check=False)


def test_paths_sorted_by_slack(tmp_path):
    write_run(tmp_path / "trx")
    result = run(tmp_path / "trx")
    assert result.returncode == 0, result.stdout
    lines = result.stdout.splitlines()
    assert [line.split()[4] for line in lines[:3]] == ["0.100", "0.200", "0.300"]
    assert "hold     -0.010  c  ->  d" in lines[3]


def test_unparsed_path_fails(tmp_path):
    write_run(tmp_path / "trx", hold_text="Startpoint: c\nEndpoint: d\nno slack here\n")
    result = run(tmp_path / "trx")
    assert result.returncode == 1, result.stdout
    assert "0 paths read of 1" in result.stdout


def test_missing_reports_fail(tmp_path):
    (tmp_path / "trx").mkdir()
    result = run(tmp_path / "trx")
    assert result.returncode == 1, result.stdout
    assert "no timing reports" in result.stdout
