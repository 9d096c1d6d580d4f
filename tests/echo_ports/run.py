#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run.py    Echo canceller memory ports and pass results
# -----------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
DEFAULT_BUILD = os.path.join(ROOT, "build", "echo_ports")

# Planted faults: (pattern in echo_canceller.sv, replacement)
FAULTS = {
    "stream_read_when_idle": (r"\(sym_start \| active\) & \(next_index < 7'\(STREAM_LENGTH - STREAM_LEAD\)\)",
                              "(sym_start | 1'b1) & (next_index < 7'(STREAM_LENGTH - STREAM_LEAD))"),
    "stream_lead_one": (r"STREAM_LEAD   = 2;", "STREAM_LEAD   = 1;"),
    "history_next_free": (r"\.enable      \(clear_active \| tx_v_valid\)", ".enable      (1'b1)"),
    "history_write_every_cycle": (r"hist_b_men <= clear_active \| history_write_next;",
                                  "hist_b_men <= clear_active | 1'b1;"),
}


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


def echo_source(folder, fault):
    path = os.path.join(ROOT, "rtl", "trx", "echo_canceller.sv")
    if fault is None:
        return path
    pattern, replacement = FAULTS[fault]
    with open(path) as handle:
        text = handle.read()
    changed, count = re.subn(pattern, lambda match: replacement, text)
    if count != 1:
        raise SystemExit("FAIL: fault %s matches %d places in echo_canceller.sv" % (fault, count))
    copy = os.path.join(folder, "echo_canceller.sv")
    with open(copy, "w") as handle:
        handle.write(changed)
    return copy


def build(folder, fault, jobs):
    os.makedirs(folder, exist_ok=True)
    sources = kit_sources() + [
        os.path.join(ROOT, "rtl", "common", "clock_gate.sv"),
        os.path.join(ROOT, "rtl", "common", "sram_2p_256x16.sv"),
        os.path.join(ROOT, "rtl", "common", "sram_2p_256x32.sv"),
        os.path.join(ROOT, "rtl", "trx", "pipelined_multiplier.sv"),
        echo_source(folder, fault),
        os.path.join(HERE, "echo_ports_tb.sv"),
    ]
    objects = os.path.join(folder, "obj")
    binary = os.path.join(objects, "echo_ports_tb")
    command = [
        "verilator", "--binary", "--timing", "-j", str(jobs), "--top-module", "echo_ports_tb",
        "--assert", "+define+FUNCTIONAL",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-SPECIFYIGN",
        "-CFLAGS", "-O1", "-Mdir", objects, "-o", "echo_ports_tb",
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

    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.isfile(binary):
        print(result.stdout[-4000:])
        raise SystemExit("FAIL: the echo port bench did not build")
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    return binary


def run(binary, seed):
    result = subprocess.run([binary, "+seed=%d" % seed], stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True, timeout=300)
    lines = result.stdout.splitlines()
    print("\n".join(line for line in lines if line.startswith(("MISMATCH", "ECHO PORTS"))))
    return result.returncode == 0 and bool(lines) and "PASS" in lines


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Runs the echo canceller port bench")
    parser.add_argument("--build", default=DEFAULT_BUILD, help="build folder")
    parser.add_argument("--fault", choices=sorted(FAULTS), help="plant a fault in a copy of the RTL")
    parser.add_argument("--seed", type=int, default=1, help="stimulus seed")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs")
    options = parser.parse_args(arguments)
    folder = os.path.join(os.path.abspath(options.build), options.fault or "clean")
    binary = build(folder, options.fault, max(1, min(options.jobs, 3)))
    if run(binary, options.seed):
        print("PASS: echo canceller ports and results")
        return 0
    print("FAIL: echo canceller ports and results")
    return 1


if __name__ == "__main__":
    sys.exit(main())
