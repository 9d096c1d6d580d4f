# -----------------------------------------------------------------------------
# test_loop_rtl_model.py    Timing loop RTL against the reference model
# -----------------------------------------------------------------------------

import os
import subprocess
import sys

import pytest

RUN = os.path.join(os.path.dirname(os.path.abspath(__file__)), "loop_run.py")


@pytest.fixture(scope="module")
def build_folder(tmp_path_factory):
    return str(tmp_path_factory.mktemp("loop_model"))


def compare(build_folder, *arguments):
    result = subprocess.run([sys.executable, RUN, "--build", build_folder] + list(arguments),
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout)
    return result.returncode, result.stdout


def test_loop_rtl_matches_model(build_folder):
    returncode, output = compare(build_folder)
    assert returncode == 0
    assert "PASS: timing loop RTL and model agree in every cycle" in output


def test_changed_frequency_shift_is_caught(build_folder):
    returncode, output = compare(build_folder, "--fault-frequency-shift")
    assert returncode == 1
    rows = {text.split()[0]: text for text in output.splitlines() if text.startswith("  ")}
    assert "FAIL" in rows["phase"] and "FAIL" in rows["phase_cmd"]
