# -----------------------------------------------------------------------------
# test_eco_flag.py    Sticky sync-loss flag against the model
# -----------------------------------------------------------------------------

import importlib.util
import os

import pytest

RUN = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flag_run.py")

SPEC = importlib.util.spec_from_file_location("eco_flag_run", RUN)
bench = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(bench)


@pytest.fixture(scope="module")
def prepared():
    bench.check_sources(bench.SOURCES)
    return bench.reference(bench.SOURCES)


def run(prepared, capsys, fault=None):
    returncode = bench.run(bench.SOURCES, bench.DEFAULT_BUILD, fault, 4, prepared)
    output = capsys.readouterr().out
    print(output)
    rows = {text.split()[0]: text for text in output.splitlines() if text.startswith("  ")}
    return returncode, output, rows


def test_flag_matches_model(prepared, capsys):
    returncode, output, _ = run(prepared, capsys)
    assert returncode == 0, output
    assert "PASS: flag, sync and counters agree with the model in every cycle" in output


@pytest.mark.parametrize("fault", sorted(bench.FAULTS))
def test_planted_fault_is_caught(prepared, capsys, fault):
    returncode, output, rows = run(prepared, capsys, fault)
    assert returncode == 1, output
    assert "FAIL" in rows["flag"] and "FAIL" in rows["checks"], output
    assert "pass" in rows["losses"] and "pass" in rows["in_sync"], output
