# -----------------------------------------------------------------------------
# test_mbist.py    Memory BIST pass and fail paths
# -----------------------------------------------------------------------------

import importlib.util
import os
import subprocess
import sys

import pytest

RUN = os.path.join(os.path.dirname(os.path.abspath(__file__)), "run.py")

# Loaded under its own name, since other test folders hold a run.py too
SPEC = importlib.util.spec_from_file_location("mbist_run", RUN)
bench = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(bench)
CASES = bench.catalogue()


@pytest.fixture(scope="module")
def build_folder(tmp_path_factory):
    return str(tmp_path_factory.mktemp("mbist"))


@pytest.fixture(scope="module")
def binary(build_folder):
    path, _ = bench.build(build_folder, 2)
    return path


def case_parameter(case):
    if case.miss:
        return pytest.param(case, id=case.name,
                            marks=pytest.mark.xfail(strict=True, raises=AssertionError,
                                                    reason="known miss: " + case.miss))
    return pytest.param(case, id=case.name)


def test_march_length():
    assert bench.PORT_OPERATIONS == 10 * 256
    assert bench.ENGINE_CYCLES == 5386
    assert bench.TOP_CYCLES == 5392


@pytest.mark.parametrize("case", [case_parameter(case) for case in CASES])
def test_fault(binary, case):
    run = bench.simulate(binary, case)
    found = bench.problems(case, run)
    assert not found, "%s: %s" % (case.name, "; ".join(found))


def planted_run(build_folder, fault, cases):
    result = subprocess.run([sys.executable, RUN, "--build", build_folder, "--fault", fault] + cases,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout)
    verdicts = {}
    for text in result.stdout.splitlines():
        words = text.split()
        if len(words) >= 2 and words[1] in ("pass", "FAIL", "ERROR", "MISS"):
            verdicts[words[0]] = words[1]
    return result.returncode, result.stdout, verdicts


def test_broken_compare_is_caught(build_folder):
    cases = ["none", "n0-echo_coef-stuck0-cell", "n0-fbf_coef-alias-b", "jb1-stuck1-cell", "jb2-alias-b"]
    returncode, _, verdicts = planted_run(build_folder, "broken-compare", cases)
    assert returncode == 1
    assert verdicts == {name: "pass" if name == "none" else "FAIL" for name in cases}


def test_inverted_background_is_caught(build_folder):
    cases = ["none", "n0-echo_coef-stuck0-cell", "c0-echo_hist-alias-a"]
    returncode, output, verdicts = planted_run(build_folder, "inverted-background", cases)
    assert returncode == 1
    assert verdicts == {name: "FAIL" for name in cases}
    assert output.count("March pattern errors is 2560, expected 0") == 4 * len(cases)


def test_engine_clock_on_is_caught(build_folder):
    cases = ["none", "n1-echo_coef-stuck1-cell", "jb3-stuck1-a"]
    returncode, output, verdicts = planted_run(build_folder, "engine-clock-on", cases)
    assert returncode == 1
    assert verdicts == {name: "FAIL" for name in cases}
    assert output.count("engine clock edges while idle is") == 4 * len(cases)
    assert "engine clock edges while busy is" not in output


def test_jb3_port_b_write_inverted_is_caught(build_folder):
    cases = ["none", "jb3-stuck1-a", "jb3-idempotent-rise1-b"]
    returncode, output, verdicts = planted_run(build_folder, "jb3-port-b-write-inverted", cases)
    assert returncode == 1
    assert verdicts == {"none": "pass", "jb3-stuck1-a": "pass", "jb3-idempotent-rise1-b": "FAIL"}
    assert "jb3 returned no mismatch pulse" in output


def test_port_a_capture_off_is_caught(build_folder):
    port_a = ["c0-echo_coef-stuck0-a", "n0-echo_hist-stuck1-a", "n0-fbf_coef-stuck0-a"]
    cases = ["none", "n1-echo_coef-stuck1-b", "n0-echo_coef-stuck0-cell"] + port_a
    returncode, output, verdicts = planted_run(build_folder, "port-a-capture-off", cases)
    assert returncode == 1
    assert verdicts == {name: "FAIL" if name in port_a or name.endswith("-cell") else "pass"
                        for name in cases}

    # Port A faults leave the result flag clear, and the cell fault is seen on port B
    assert output.count("fail is 0, expected 1") == 2 * len(port_a)
    assert "n0 first mismatch port is b, expected a" in output
