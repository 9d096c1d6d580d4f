# -----------------------------------------------------------------------------
# test_topmetal2_wide_space.py    The top's own deck for TM2.bR on small layouts
# -----------------------------------------------------------------------------

# Each case draws TopMetal2 (134/0) in a layout of its own, runs the deck in
# KLayout as the sign-off does, with $input, $top_cell and $report set, and
# counts the deck's markers. A gap between two wide lines is reported once
# from each side, so it gives two markers; a gap between a wide and a narrow
# line gives one.

import subprocess
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db
import pytest

ROOT = Path(__file__).resolve().parents[2]
DECK = ROOT / "signoff" / "topmetal2_wide_space.drc"
TOP = "top"


def markers(tmp_path, lines, in_child=False):
    """Draw each (x0, y0, x1, y1) in um as TopMetal2 and return the deck's markers."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    holder = layout.create_cell("child") if in_child else top
    layer = layout.layer(134, 0)
    for line in lines:
        holder.shapes(layer).insert(db.DBox(*line))
    if in_child:
        top.insert(db.DCellInstArray(holder.cell_index(), db.DTrans(db.DVector(1000.0, 500.0))))
    gds = tmp_path / "lines.gds"
    report = tmp_path / "lines.lyrdb"
    layout.write(str(gds))
    result = subprocess.run(["klayout", "-b", "-r", str(DECK), "-rd", f"input={gds}", "-rd", f"top_cell={TOP}",
                             "-rd", f"report={report}"], capture_output=True, text=True, check=False)
    assert result.returncode == 0, result.stdout + result.stderr
    root = ElementTree.parse(report).getroot()
    names = [category.findtext("name") for category in root.find("categories")]
    assert names == ["TM2.bR"], names
    return [item.findtext("category").strip("'") for item in root.find("items")]


def pair(gap, run=100.0, width=7.0, other=7.0):
    """Two parallel lines along x: one of width, and one of other above it after gap."""
    return [(0.0, 0.0, run, width), (0.0, width + gap, run, width + gap + other)]


def test_two_wide_lines_too_close(tmp_path):
    assert markers(tmp_path, pair(gap=2.0)) == ["TM2.bR", "TM2.bR"]


def test_just_under_the_space(tmp_path):
    assert len(markers(tmp_path, pair(gap=4.99))) == 2


def test_space_met(tmp_path):
    assert markers(tmp_path, pair(gap=5.0)) == []


def test_run_too_short(tmp_path):
    assert markers(tmp_path, pair(gap=2.0, run=50.0)) == []


def test_run_just_over(tmp_path):
    assert len(markers(tmp_path, pair(gap=2.0, run=50.01))) == 2


def test_narrow_lines_are_free(tmp_path):
    # The top's strap pairs: 5 um wide, which is not wider than 5 um, 3 um apart
    assert markers(tmp_path, pair(gap=3.0, width=5.0, other=5.0)) == []


def test_wide_beside_narrow(tmp_path):
    assert markers(tmp_path, pair(gap=3.0, width=7.0, other=2.0)) == ["TM2.bR"]


def test_lines_in_a_placed_cell(tmp_path):
    assert len(markers(tmp_path, pair(gap=2.0), in_child=True)) == 2


@pytest.mark.parametrize("gap", [2.0, 5.0])
def test_across_y(tmp_path, gap):
    # The same pair turned to run along y
    lines = [(y0, x0, y1, x1) for x0, y0, x1, y1 in pair(gap=gap)]
    assert len(markers(tmp_path, lines)) == (2 if gap < 5.0 else 0)
