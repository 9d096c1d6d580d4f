# -----------------------------------------------------------------------------
# test_mask_diff.py    Changed-layer report on small layouts drawn here
# -----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

import klayout.db as kdb
import pytest

ROOT = Path(__file__).resolve().parents[2]

MAP = """\
Metal1           NET,SPNET,PIN,LEFPIN,VIA     8                  0
Metal1           FILL                         8                  22
Via1             VIA                          19                 0
Metal2           NET,SPNET,PIN,LEFPIN,VIA     10                 0
"""


def draw(path, wire_end=2000, via_at=(1000, 0), cell_at=(0, 5000)):
    """A top with one Metal2 wire, one routed via and one placed cell."""
    layout = kdb.Layout()
    layout.dbu = 0.001
    metal1 = layout.layer(8, 0)
    via1 = layout.layer(19, 0)
    metal2 = layout.layer(10, 0)
    cell = layout.create_cell("inv")
    cell.shapes(metal1).insert(kdb.Box(0, 0, 500, 1000))
    via = layout.create_cell("VIA_Via1")
    via.shapes(via1).insert(kdb.Box(-95, -95, 95, 95))
    via.shapes(metal1).insert(kdb.Box(-150, -150, 150, 150))
    via.shapes(metal2).insert(kdb.Box(-150, -150, 150, 150))
    top = layout.create_cell("top")
    top.shapes(metal2).insert(kdb.Box(0, -100, wire_end, 100))
    top.insert(kdb.CellInstArray(via.cell_index(), kdb.Trans(*via_at)))
    top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(*cell_at)))
    layout.write(str(path))


def compare(tmp_path, old, new, *options):
    layer_map = tmp_path / "layers.map"
    layer_map.write_text(MAP)
    command = [sys.executable, str(ROOT / "scripts" / "mask_diff.py"), str(old), str(new), "--top", "top",
               "--map", str(layer_map), *options]
    return subprocess.run(command, capture_output=True, text=True, check=False)


@pytest.fixture
def released(tmp_path):
    path = tmp_path / "released.gds"
    draw(path)
    return path


def test_same_layout_changes_nothing(tmp_path, released):
    result = compare(tmp_path, released, released, "--allow", "")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS  mask_diff: changed layers are none" in result.stdout
    assert "cells whose instances differ: none" in result.stdout


def test_moved_via_changes_its_layers(tmp_path, released):
    changed = tmp_path / "changed.gds"
    draw(changed, wire_end=3000, via_at=(3000, 0))
    result = compare(tmp_path, released, changed, "--allow", "Metal1,Via1,Metal2")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "cells whose instances differ: none" in result.stdout
    for name in ("Metal1", "Via1", "Metal2"):
        assert " %s " % name in result.stdout


def test_unexpected_layer_fails(tmp_path, released):
    changed = tmp_path / "changed.gds"
    draw(changed, wire_end=3000, via_at=(3000, 0))
    result = compare(tmp_path, released, changed, "--allow", "Metal2")
    assert result.returncode == 2, result.stdout + result.stderr
    assert "FAIL  mask_diff" in result.stdout
    assert "outside the allowed layers: Metal1, Via1;" in result.stdout


def test_moved_cell_fails(tmp_path, released):
    changed = tmp_path / "changed.gds"
    draw(changed, cell_at=(480, 5000))
    result = compare(tmp_path, released, changed, "--allow", "")
    assert result.returncode == 2, result.stdout + result.stderr
    assert "cells whose instances differ: top" in result.stdout


def test_missing_file_fails(tmp_path, released):
    result = compare(tmp_path, released, tmp_path / "none.gds")
    assert result.returncode == 1
    assert "FAIL" in result.stdout + result.stderr
