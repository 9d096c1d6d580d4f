# -----------------------------------------------------------------------------
# test_supply_sources.py    Supply taps against the sign-off sources
# -----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "supply_sources.py"

PIN = """    - {name} + NET {name} + SPECIAL + DIRECTION INOUT + USE {use}
      + PORT
        + LAYER TopMetal2 ( -10000 -3500 ) ( 10000 3500 )
        + FIXED ( {x} {y} ) N
      + PORT
        + LAYER TopMetal2 ( -10000 -3500 ) ( 10000 3500 )
        + FIXED ( {x2} {y} ) N ;
"""

CONFIG = """[power.sources]
VDD = [["TopMetal2", 100.0, 50.0], ["TopMetal2", 300.005, 50.0]]
VSS = [["TopMetal2", 100.0, 40.0], ["TopMetal2", 300.005, 40.0]]
"""


def write_def(path, vdd_x2=300005):
    pins = PIN.format(name="VDD", use="POWER", x=100000, x2=vdd_x2, y=50000) \
        + PIN.format(name="VSS", use="GROUND", x=100000, x2=300005, y=40000)
    path.write_text("VERSION 5.8 ;\nDESIGN top ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                    f"PINS 2 ;\n{pins}END PINS\nEND DESIGN\n")


def run(def_file, config):
    command = [sys.executable, str(SCRIPT), str(def_file), "--check", str(config), "--taps", "2"]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def test_listed_taps_pass(tmp_path):
    write_def(tmp_path / "top.def")
    (tmp_path / "top.toml").write_text(CONFIG)
    result = run(tmp_path / "top.def", tmp_path / "top.toml")
    assert result.returncode == 0, result.stdout
    assert "PASS  supply_sources: 4 taps" in result.stdout


def test_moved_tap_fails(tmp_path):
    write_def(tmp_path / "top.def", vdd_x2=310005)
    (tmp_path / "top.toml").write_text(CONFIG)
    result = run(tmp_path / "top.def", tmp_path / "top.toml")
    assert result.returncode == 1, result.stdout
    assert "VDD: tap TopMetal2 (310.005, 50.000) listed as TopMetal2 (300.005, 50.000)" in result.stdout


def test_missing_sources_fail(tmp_path):
    write_def(tmp_path / "top.def")
    (tmp_path / "top.toml").write_text("[power]\ncorner = \"typ\"\n")
    result = run(tmp_path / "top.def", tmp_path / "top.toml")
    assert result.returncode == 1, result.stdout
    assert "no [power.sources]" in result.stdout


def test_missing_pins_fail(tmp_path):
    (tmp_path / "top.def").write_text("VERSION 5.8 ;\nUNITS DISTANCE MICRONS 1000 ;\nEND DESIGN\n")
    (tmp_path / "top.toml").write_text(CONFIG)
    result = run(tmp_path / "top.def", tmp_path / "top.toml")
    assert result.returncode == 1, result.stdout
    assert "no UNITS or PINS section" in result.stdout
