# -----------------------------------------------------------------------------
# test_frame_align.py    Frame alignment of direction 0 at the top
# -----------------------------------------------------------------------------

import importlib.util
import os

import pytest

RUN = os.path.join(os.path.dirname(os.path.abspath(__file__)), "run.py")

# Loaded under its own name, since other test folders hold a run.py too
SPEC = importlib.util.spec_from_file_location("frame_align_run", RUN)
bench = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(bench)

# Counter payload with one false position that passes a CRC before the true one
FAULT_CASE = "counter-2500"


@pytest.fixture(scope="module")
def build_folder(tmp_path_factory):
    return str(tmp_path_factory.mktemp("frame_align"))


@pytest.mark.parametrize("case", bench.DEFAULT_CASES)
def test_true_position_in_sync(build_folder, case):
    assert bench.main(["--build", build_folder, "--case", case]) == 0


# The old rule in the landing checks; each part of the rule alone, and the
# long hunts, with make long-tests
@pytest.mark.parametrize("fault", [
    pytest.param(fault, marks=[] if fault == "old_alignment_rule" else [pytest.mark.long])
    for fault in sorted(bench.FAULTS)])
def test_planted_fault_is_caught(build_folder, fault):
    assert bench.main(["--build", build_folder, "--fault", fault, "--case", FAULT_CASE]) == 1


@pytest.mark.long
@pytest.mark.parametrize("case", bench.LONG_CASES)
def test_long_hunt_reaches_true_position(build_folder, case):
    assert bench.main(["--build", build_folder, "--case", case]) == 0
