# -----------------------------------------------------------------------------
# test_loop_timing.py    LOOP_TIMING register and loop timing
# -----------------------------------------------------------------------------

import importlib.util
import os

import pytest

RUN = os.path.join(os.path.dirname(os.path.abspath(__file__)), "run.py")

# Loaded under its own name, since other test folders hold a run.py too
SPEC = importlib.util.spec_from_file_location("loop_timing_run", RUN)
bench = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(bench)


@pytest.fixture(scope="module")
def build_folder(tmp_path_factory):
    return str(tmp_path_factory.mktemp("loop_timing"))


def test_register_and_loop_timing(build_folder):
    assert bench.main(["--build", build_folder]) == 0


@pytest.mark.parametrize("fault", sorted(bench.FAULTS))
def test_planted_fault_is_caught(build_folder, fault):
    assert bench.main(["--build", build_folder, "--fault", fault]) == 1
