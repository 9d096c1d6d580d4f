# -----------------------------------------------------------------------------
# test_echo_ports.py    Echo canceller memory ports and pass results
# -----------------------------------------------------------------------------

import importlib.util
import os

import pytest

RUN = os.path.join(os.path.dirname(os.path.abspath(__file__)), "run.py")

# Loaded under its own name, since other test folders hold a run.py too
SPEC = importlib.util.spec_from_file_location("echo_ports_run", RUN)
bench = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(bench)


@pytest.fixture(scope="module")
def build_folder(tmp_path_factory):
    return str(tmp_path_factory.mktemp("echo_ports"))


@pytest.mark.parametrize("seed", [1, 2])
def test_ports_and_results(build_folder, seed):
    assert bench.main(["--build", build_folder, "--seed", str(seed)]) == 0


@pytest.mark.parametrize("fault", sorted(bench.FAULTS))
def test_planted_fault_is_caught(build_folder, fault):
    assert bench.main(["--build", build_folder, "--fault", fault]) == 1
