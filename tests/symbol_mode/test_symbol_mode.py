# -----------------------------------------------------------------------------
# test_symbol_mode.py    Mode, step size and cycle count held per symbol
# -----------------------------------------------------------------------------

import importlib.util
import os

import pytest

RUN = os.path.join(os.path.dirname(os.path.abspath(__file__)), "run.py")

# Loaded under its own name, since other test folders hold a run.py too
SPEC = importlib.util.spec_from_file_location("symbol_mode_run", RUN)
bench = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(bench)


@pytest.fixture(scope="module")
def build_folder(tmp_path_factory):
    return str(tmp_path_factory.mktemp("symbol_mode"))


@pytest.mark.parametrize("seed", [1, 2])
@pytest.mark.parametrize("group", bench.GROUPS)
def test_group_passes(build_folder, group, seed):
    assert bench.main(["--build", build_folder, "--group", group, "--seed", str(seed)]) == 0


@pytest.mark.parametrize("fault", sorted(bench.FAULTS))
def test_planted_fault_is_caught(build_folder, fault):
    assert bench.main(["--build", build_folder, "--fault", fault]) == 1
