# -----------------------------------------------------------------------------
# test_clock160.py    RTL top and timing loop on the 160 MHz clock plan
# -----------------------------------------------------------------------------

import importlib.util
import os

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))


def load(name, file_name):
    spec = importlib.util.spec_from_file_location(name, os.path.join(HERE, file_name))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# Loaded under their own names, since other test folders hold a run.py too
bench = load("clock160_run", "run.py")
loop = load("clock160_loop", "loop160.py")
coefficients = load("clock160_coef", "coef160.py")


def test_loop_tracks_and_holds_at_160_mhz(tmp_path):
    assert loop.main(["--build", str(tmp_path)]) == 0


def test_loop_with_140_mhz_timing_fails_at_160_mhz(tmp_path):
    assert loop.main(["--build", str(tmp_path), "--loop-timing", "00C80062"]) == 1


# The top is built once into the project's build folder, since its build
# takes minutes and the runs take seconds.
@pytest.mark.parametrize("test", ["workload", "bist", "core_reset"])
def test_top_runs_at_160_mhz(test):
    assert bench.main(["--test", test]) == 0


# The bench chooses a host clock edge 1.5 to 4.5 ns after a core edge so
# that a request crosses in the same core cycle on every trial. At 6.25 ns
# two host phases fall in that window and cross one core cycle apart, so
# the comparison of twin partitions' slot edges does not hold. The locked
# bench fails it the same way at 6.25 ns on the release 2.0.1 RTL.
@pytest.mark.xfail(strict=True, reason="slot-edge trial of the coef_access run depends on the 140 MHz host phase")
def test_top_coefficient_access_at_160_mhz():
    assert bench.main(["--test", "coef_access"]) == 0


def test_top_with_140_mhz_timing_fails_at_160_mhz():
    assert bench.main(["--test", "workload", "--no-loop-timing"]) == 1


# Host coefficient reads and writes placed at set cycles of the symbol
# schedule. Its own bench counts each access where it reaches the partition
# and calibrates every host phase, so no phase is chosen for it.
def test_coefficient_access_against_symbol_work_at_160_mhz():
    assert coefficients.main([]) == 0
