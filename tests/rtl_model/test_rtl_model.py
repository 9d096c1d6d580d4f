# -----------------------------------------------------------------------------
# test_rtl_model.py    Partition RTL against the reference model
# -----------------------------------------------------------------------------

import os
import subprocess
import sys

import pytest

RUN = os.path.join(os.path.dirname(os.path.abspath(__file__)), "run.py")


@pytest.fixture(scope="module")
def build_folder(tmp_path_factory):
    return str(tmp_path_factory.mktemp("rtl_model"))


def compare(build_folder, *arguments):
    result = subprocess.run([sys.executable, RUN, "--build", build_folder] + list(arguments),
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout)
    return result.returncode, result.stdout


@pytest.mark.parametrize("run", ["n0-data-1000", "n0-activation-1000", "n0-data-gap-600",
                                 "c0-data-300", "c0-activation-300"])
def test_rtl_matches_model(build_folder, run):
    returncode, output = compare(build_folder, run)
    assert returncode == 0
    assert "PASS: RTL and model agree" in output


def test_changed_model_shift_is_caught(build_folder):
    returncode, output = compare(build_folder, "--model-on-rtl-input", "--fault-echo-step",
                                 "n0-data-300")
    assert returncode == 1
    echo_row = [text for text in output.splitlines() if text.strip().startswith("echo coefficients")]
    assert echo_row and "FAIL" in echo_row[0]


def test_rx_bits_change_between_nibbles_is_caught(build_folder):
    returncode, output = compare(build_folder, "--fault", "rx_bits_every_output_edge", "n0-data-300")
    assert returncode == 1
    failed = [text.split()[0] for text in output.splitlines() if text.startswith("  ") and "FAIL" in text]
    assert failed == ["rx_bits_unheld"]
