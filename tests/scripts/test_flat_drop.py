# -----------------------------------------------------------------------------
# test_flat_drop.py    Flat IR-drop check on a small two-level grid
# -----------------------------------------------------------------------------

import json
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "flat_drop"
PARTITIONS = ("u_trx_n0", "u_trx_n1", "u_trx_c0", "u_trx_c1")


def component_names(path):
    text = path.read_text()
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    return [(name.replace("\\", ""), master) for name, master in re.findall(r"^\s+- (\S+) (\S+)", section, re.M)]


def write_powers(folder, cell_watts):
    total = 0.0
    for level, source in (("itacare", "itacare.def"), ("trx", "trx.def")):
        lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
        for name, master in component_names(CASES / source):
            watts = 0.0 if master == "trx" else cell_watts
            lines.append(f"{name}\t{master}\t{watts}\t0.0\t0.0\t{watts}")
            total += watts * (len(PARTITIONS) if level == "trx" else 1)
        (folder / level / "power").mkdir(parents=True)
        (folder / level / "power" / "instances.tsv").write_text("\n".join(lines) + "\n")
    (folder / "itacare" / "report.json").write_text(json.dumps({"figures": {"power_mw": total * 1e3}}))


def run(tmp_path, top_def=CASES / "itacare.def", cell_watts=1e-4):
    signoff = tmp_path / "signoff"
    write_powers(signoff, cell_watts)
    command = ["make", "--no-print-directory", "-C", str(ROOT), "flat-drop",
               f"DROP_DIR={tmp_path / 'out'}", f"DROP_TOP_DEF={top_def}",
               f"DROP_PARTITION_DEF={CASES / 'trx.def'}", f"DROP_SIGNOFF={signoff}", "DROP_TIMEOUT=120"]
    return subprocess.run(command, capture_output=True, text=True, check=False, timeout=300)


def edited_top(tmp_path, edit):
    path = tmp_path / "itacare.def"
    path.write_text(edit((CASES / "itacare.def").read_text()))
    return path


def test_connected_grid_passes(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "cells       68 (64 in 4 partitions)" in result.stdout
    assert re.search(r"^FLATDROP PASS VDD 0\.\d\d% VSS 0\.\d\d% \(limit 2\.00%\)$", result.stdout, re.M)
    for partition in PARTITIONS:
        assert re.search(rf"^VDD   {partition} pins\s+\d+\.\d\d\s+0\.\d\d$", result.stdout, re.M)


def test_missing_tap_fails(tmp_path):
    tap = "      + PORT\n        + LAYER TopMetal2 ( -10000 -3500 ) ( 10000 3500 )\n        + FIXED ( 100000 3500 ) N\n"
    result = run(tmp_path, edited_top(tmp_path, lambda text: text.replace(tap, "", 1)))
    assert result.returncode != 0
    assert "FLATDROP FAIL grid: expected 6 taps of VDD, found 5" in result.stdout


def test_disconnected_partition_fails(tmp_path):
    # The top's VDD vias onto the straps of u_trx_c1 (x 130 to 170 um, y 30 um)
    def cut(text):
        kept = [line for line in text.splitlines()
                if not re.match(r"\s+NEW TopMetal1 0 \+ SHAPE STRIPE \( 1[3-7]0000 30000 \) via6_7", line)]
        assert len(kept) == len(text.splitlines()) - 2
        return "\n".join(kept) + "\n"
    result = run(tmp_path, edited_top(tmp_path, cut))
    assert result.returncode != 0
    assert re.search(r"^FLATDROP FAIL VDD \d+ x unconnected", result.stdout, re.M), result.stdout


def test_drop_over_limit_fails(tmp_path):
    result = run(tmp_path, cell_watts=1e-2)
    assert result.returncode != 0
    match = re.search(r"^FLATDROP FAIL VDD (\d+\.\d+)% VSS (\d+\.\d+)% \(limit 2\.00%\)$", result.stdout, re.M)
    assert match, result.stdout
    assert max(float(value) for value in match.groups()) > 2.0
