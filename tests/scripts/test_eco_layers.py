# -----------------------------------------------------------------------------
# test_eco_layers.py    Changed nets and layers on small routed tops
# -----------------------------------------------------------------------------

import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "eco_layers"
RELEASED = CASES / "released.def"
VIAS = CASES / "vias.lef"
FILL = ROOT / "flow" / "itacare" / "metal_fill.json"


def compare(released, eco, *options, lef=VIAS):
    command = [sys.executable, str(ROOT / "scripts" / "eco_layers.py"), str(released), str(eco), *options]
    if lef is not None:
        command += ["--lef", str(lef)]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def changed_line(result):
    return next(line for line in result.stdout.splitlines() if "layers changed" in line).split()[2:]


def edited(tmp_path, old, new):
    """The released top with one piece of its text replaced."""
    text = RELEASED.read_text()
    assert text.count(old) == 1
    path = tmp_path / "edited.def"
    path.write_text(text.replace(old, new))
    return path


@pytest.fixture(scope="module")
def outputs(tmp_path_factory):
    folder = tmp_path_factory.mktemp("eco_layers")
    result = compare(RELEASED, CASES / "eco.def", "--layers", str(folder / "layers.txt"),
                     "--fill", str(FILL), "--fill-out", str(folder / "fill.json"))
    return result, folder

# -----------------------------------------------------------------------------
# Normal comparison
# -----------------------------------------------------------------------------

def test_rerouted_and_added_nets_listed(outputs):
    result, _ = outputs
    assert result.returncode == 0, result.stdout + result.stderr
    assert "nets rerouted               2   of 4 nets" in result.stdout
    assert "nets added                  1" in result.stdout
    listed = [line.strip() for line in result.stdout.splitlines() if line.startswith("    ")]
    assert listed == ["eco_west_flag_0", "u_regs.status"]
    assert "PASS  eco_layers: 2 nets rerouted on 3 layers" in result.stdout


def test_reordered_wiring_is_unchanged(outputs):
    # u_fr.in_sync is written in another order and spacing in the ECO's top
    result, _ = outputs
    assert "u_fr.in_sync" not in result.stdout
    assert "u_host.ack" not in result.stdout


def test_changed_layers_leave_out_power_and_held_nets(outputs):
    # The power stripe on TopMetal2 moved and u_host.ack on TopMetal1 did
    # not, so neither layer is listed.
    result, _ = outputs
    assert changed_line(result) == ["Metal1", "Metal2", "Metal3"]


def test_layers_file(outputs):
    _, folder = outputs
    assert (folder / "layers.txt").read_text() == "Metal1\nMetal2\nMetal3\n"


def test_fill_rules_cut_to_changed_layers(outputs):
    _, folder = outputs
    rules = json.loads(FILL.read_text())
    cut = json.loads((folder / "fill.json").read_text())
    assert list(cut["layers"]) == ["Metal1", "Metal2", "Metal3"]
    assert cut["outline"] == rules["outline"]
    for layer in cut["layers"]:
        assert cut["layers"][layer] == rules["layers"][layer]


def test_same_top_changes_nothing(tmp_path):
    result = compare(RELEASED, RELEASED, "--layers", str(tmp_path / "layers.txt"),
                     "--fill", str(FILL), "--fill-out", str(tmp_path / "fill.json"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "nets rerouted               0   of 3 nets" in result.stdout
    assert changed_line(result) == ["none"]
    assert (tmp_path / "layers.txt").read_text() == ""
    assert json.loads((tmp_path / "fill.json").read_text())["layers"] == {}

# -----------------------------------------------------------------------------
# Vias and patches
# -----------------------------------------------------------------------------

def test_via_counts_for_both_sides(tmp_path):
    # Only one Via2 of u_fr.in_sync changes, written on Metal2
    eco = edited(tmp_path, "NEW Metal2 ( 52000 36000 ) Via2_YX", "NEW Metal2 ( 52000 36000 ) Via2_XY")
    result = compare(RELEASED, eco)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "nets rerouted               1   of 3 nets" in result.stdout
    assert {"Metal2", "Metal3"} <= set(changed_line(result))


def test_via_lists_only_its_own_layers(tmp_path):
    # The router writes a via on its lower metal, so Via2_YX on Metal2 joins
    # Metal2 and Metal3 and leaves Metal1 alone.
    eco = edited(tmp_path, "NEW Metal2 ( 52000 36000 ) Via2_YX", "NEW Metal2 ( 52000 36000 ) Via2_XY")
    result = compare(RELEASED, eco)
    assert result.returncode == 0, result.stdout + result.stderr
    assert changed_line(result) == ["Metal2", "Metal3"]


def test_rect_patch_lists_its_layer_alone(tmp_path):
    eco = edited(tmp_path, "RECT ( -100 45 100 565 )", "RECT ( -100 -565 100 -45 )")
    result = compare(RELEASED, eco)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "nets rerouted               1   of 3 nets" in result.stdout
    assert changed_line(result) == ["Metal2"]


def test_wire_after_a_via_is_on_its_other_metal(tmp_path):
    # Via3_XY would be on the wrong layer if the wire stayed on Metal2
    eco = edited(tmp_path, "NEW Metal2 ( 52000 30000 ) Via2_YX",
                 "NEW Metal2 ( 52000 30000 ) Via2_YX ( * 31000 ) Via3_XY")
    result = compare(RELEASED, eco)
    assert result.returncode == 0, result.stdout + result.stderr
    assert changed_line(result) == ["Metal2", "Metal3", "Metal4"]


def test_via_of_the_def_own_vias_section(tmp_path):
    text = RELEASED.read_text().replace("COMPONENTS 6 ;", "VIAS 1 ;\n    - via2_3_gen + VIARULE via2Array"
                                        " + CUTSIZE 190 190 + LAYERS Metal2 Via2 Metal3 + ROWCOL 1 2 ;\n"
                                        "END VIAS\nCOMPONENTS 6 ;")
    eco = tmp_path / "generated.def"
    eco.write_text(text.replace("NEW Metal2 ( 52000 36000 ) Via2_YX", "NEW Metal2 ( 52000 36000 ) via2_3_gen"))
    result = compare(RELEASED, eco)
    assert result.returncode == 0, result.stdout + result.stderr
    assert changed_line(result) == ["Metal2", "Metal3"]

# -----------------------------------------------------------------------------
# Bad input
# -----------------------------------------------------------------------------

def test_unknown_layer_fails(tmp_path):
    eco = edited(tmp_path, "+ ROUTED TopMetal1 ( 12000 84000 )", "+ ROUTED Metal6 ( 12000 84000 )")
    result = compare(RELEASED, eco)
    assert result.returncode == 1, result.stdout + result.stderr
    assert f"FAIL  eco_layers: unknown layer Metal6 in {eco}" in result.stdout


def test_top_without_nets_fails(tmp_path):
    text = RELEASED.read_text()
    placed = tmp_path / "placed.def"
    placed.write_text(text[:text.index("NETS 3 ;")] + "END DESIGN\n")
    result = compare(RELEASED, placed)
    assert result.returncode == 1, result.stdout + result.stderr
    assert f"FAIL  eco_layers: no NETS section in {placed}" in result.stdout


def test_via_without_definition_fails(tmp_path):
    result = compare(RELEASED, CASES / "eco.def", lef=None)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL  eco_layers: no definition of via " in result.stdout


def test_via_on_a_layer_it_does_not_join_fails(tmp_path):
    eco = edited(tmp_path, "NEW Metal2 ( 52000 36000 ) Via2_YX", "NEW Metal1 ( 52000 36000 ) Via2_YX")
    result = compare(RELEASED, eco)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL  eco_layers: via Via2_YX (Metal2 Metal3) is written on Metal1" in result.stdout


def test_via_of_one_metal_fails(tmp_path):
    lef = tmp_path / "cut_only.lef"
    lef.write_text(VIAS.read_text().replace("  LAYER Via2 ;\n  LAYER Metal3 ;\nEND Via2_XY", "  LAYER Via2 ;\nEND Via2_XY"))
    result = compare(RELEASED, RELEASED, lef=lef)
    assert result.returncode == 1, result.stdout + result.stderr
    assert f"FAIL  eco_layers: via Via2_XY in {lef} joins Metal2, not two metals" in result.stdout


def test_fill_without_its_output_fails(tmp_path):
    result = compare(RELEASED, CASES / "eco.def", "--fill", str(FILL))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL  eco_layers: --fill and --fill-out must be given together" in result.stdout
    assert "Traceback" not in result.stderr
