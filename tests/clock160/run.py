#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run.py    Top-level runs on the 160 MHz clock plan
# -----------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
DEFAULT_BUILD = os.path.join(ROOT, "build", "clock160", "top")

CORE_PERIOD_NS = 6.25

# The bench's figures at 140 MHz, which the clock plan must keep
FIGURES = {"symbol_cycles": 95, "loop_latency_cycles": 16, "payload_kbps": 5696}

RUNS = ("workload", "bist", "core_reset", "coef_access")

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------


def kit_sources():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise SystemExit("FAIL: PDK_ROOT is not set, the SRAM and cell models cannot be found")
    library = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    sram = os.path.join(library, "sg13g2_sram", "verilog")
    cells = os.path.join(library, "sg13g2_stdcell", "verilog")
    sources = [
        os.path.join(sram, "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
        os.path.join(sram, "RM_IHPSG13_2P_256x16_c2_bm_bist.v"),
        os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
        os.path.join(cells, "sg13g2_stdcell.v"),
        os.path.join(cells, "sg13g2_udp.v"),
    ]
    for path in sources:
        if not os.path.isfile(path):
            raise SystemExit("FAIL: missing kit model %s" % path)
    return sources


def build(folder, jobs):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    sources = (kit_sources() + [os.path.join(ROOT, path) for path in design["files"]]
               + [os.path.join(ROOT, path) for path in design["bench"]["files"]]
               + [os.path.join(HERE, "clock160_tb.sv")])
    objects = os.path.join(folder, "obj")
    binary = os.path.join(objects, "clock160_tb")
    command = [
        "verilator", "--binary", "--timing", "-j", str(jobs), "--top-module", "clock160_tb",
        "+define+FUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-SPECIFYIGN",
        "-CFLAGS", "-O1", "-Mdir", objects, "-o", "clock160_tb",
    ] + sources

    # Rebuild only when the command or a source changed
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(folder, "stamp")
    if os.path.isfile(binary) and os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read() == digest.hexdigest():
                return binary

    os.makedirs(folder, exist_ok=True)
    start = time.time()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(folder, "build.log"), "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0 or not os.path.isfile(binary):
        print(result.stdout[-4000:])
        raise SystemExit("FAIL: the 160 MHz bench did not build, see %s" % os.path.join(folder, "build.log"))
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    print("built in %.0f s" % (time.time() - start))
    return binary

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------


def run(binary, folder, test, extra):
    """One bench run from the project's root; returns its verdict and figures."""
    name = "_".join([test] + [word.strip("+").replace("=", "_") for word in extra])
    log = os.path.join(folder, name + ".log")
    start = time.time()
    result = subprocess.run([binary, "+test=%s" % test] + list(extra) + ["+period_ns=%g" % CORE_PERIOD_NS],
                            cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    with open(log, "w") as handle:
        handle.write(result.stdout)
    lines = result.stdout.splitlines()
    figures = {}
    for text in lines:
        match = re.match(r"FIGURE (\w+) (-?\d+)", text)
        if match:
            figures[match.group(1)] = int(match.group(2))
    passed = "BENCH PASS" in lines and "BENCH FAIL" not in lines and result.returncode == 0
    shown = [text for text in lines if text.startswith(("FIGURE", "STROBES", "LOOP_TIMING", "clock plan"))
             or "ERROR" in text]
    print("%s %s: %s in %.1f s" % (test, " ".join(extra), "pass" if passed else "FAIL", time.time() - start))
    for text in shown[:12]:
        print("  " + text)
    return passed, figures


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Runs the top-level bench on the 160 MHz clock plan")
    parser.add_argument("--build", default=DEFAULT_BUILD, help="build folder")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs, at most 4")
    parser.add_argument("--test", action="append", choices=RUNS, help="bench run, repeated (default: all)")
    parser.add_argument("--no-loop-timing", action="store_true",
                        help="leave LOOP_TIMING at its 140 MHz reset value, to see the checks fail")
    options = parser.parse_args(arguments)
    folder = os.path.abspath(options.build)
    binary = build(folder, max(1, min(options.jobs, 4)))

    extra = ["+no_loop_timing"] if options.no_loop_timing else []
    failures = []
    for test in options.test or RUNS:
        passed, figures = run(binary, folder, test, extra)
        if not passed:
            failures.append("%s run failed" % test)
        if test == "workload":
            for name, value in FIGURES.items():
                if figures.get(name) != value:
                    failures.append("%s is %s, not %d" % (name, figures.get(name), value))
    for text in failures:
        print("FAIL: " + text)
    if failures:
        return 1
    print("PASS: top-level runs on the 160 MHz clock plan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
