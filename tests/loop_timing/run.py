#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run.py    LOOP_TIMING register and loop timing bench
# -----------------------------------------------------------------------------

import argparse
import hashlib
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
DEFAULT_BUILD = os.path.join(ROOT, "build", "loop_timing")

SOURCES = [
    os.path.join(ROOT, "tests", "scan", "sg13g2_slgcp_1.v"),
    os.path.join(ROOT, "rtl", "common", "clock_gate.sv"),
    os.path.join(ROOT, "rtl", "top", "reg_file.sv"),
    os.path.join(ROOT, "rtl", "top", "timing_loop.sv"),
    os.path.join(HERE, "loop_timing_tb.sv"),
]

# Planted faults: (RTL file, text to change, replacement)
FAULTS = {
    "tick_reset_wrong": (
        "rtl/top/reg_file.sv",
        "loop_tick_cycles   <= 8'd98;",
        "loop_tick_cycles   <= 8'd97;",
    ),
    "window_reset_wrong": (
        "rtl/top/reg_file.sv",
        "loop_usable_cycles <= 9'd200;",
        "loop_usable_cycles <= 9'd199;",
    ),
    "fields_swapped_on_write": (
        "rtl/top/reg_file.sv",
        "                loop_tick_cycles   <= bus_wdata[7:0];\n"
        "                loop_usable_cycles <= bus_wdata[24:16];",
        "                loop_tick_cycles   <= bus_wdata[23:16];\n"
        "                loop_usable_cycles <= {1'b0, bus_wdata[7:0]};",
    ),
    "fields_swapped_on_read": (
        "rtl/top/reg_file.sv",
        "{7'd0, loop_usable_cycles, 8'd0, loop_tick_cycles}",
        "{8'd0, loop_tick_cycles, 7'd0, loop_usable_cycles}",
    ),
    "high_bits_read_back": (
        "rtl/top/reg_file.sv",
        "{7'd0, loop_usable_cycles, 8'd0, loop_tick_cycles}",
        "{7'h40, loop_usable_cycles, 8'd0, loop_tick_cycles}",
    ),
    "middle_bits_read_back": (
        "rtl/top/reg_file.sv",
        "{7'd0, loop_usable_cycles, 8'd0, loop_tick_cycles}",
        "{7'd0, loop_usable_cycles, 8'h01, loop_tick_cycles}",
    ),
    "no_copy_after_write": (
        "rtl/top/reg_file.sv",
        "    assign copy_write   = top_write && ((offset == ADDR_LOOP_GAIN) || (offset == ADDR_JB_START) ||\n"
        "                                        (offset == ADDR_LOOP_TIMING));",
        "    assign copy_write   = top_write && ((offset == ADDR_LOOP_GAIN) || (offset == ADDR_JB_START));",
    ),
    "window_ignored": (
        "rtl/top/timing_loop.sv",
        "                age_n0 <= usable_copy;",
        "                age_n0 <= 9'd200;",
    ),
    "window_one_short": (
        "rtl/top/timing_loop.sv",
        "    assign recent_n1 = age_n1[8:1] != 8'd0;",
        "    assign recent_n1 = age_n1[8:2] != 7'd0;",
    ),
    "tick_ignored": (
        "rtl/top/timing_loop.sv",
        "    assign tick_due = since_update >= tick_copy;",
        "    assign tick_due = since_update >= 8'd98;",
    ),
    "tick_count_stops_at_period": (
        "rtl/top/timing_loop.sv",
        "            end else if (since_update != 8'hFF) begin",
        "            end else if (since_update != 8'd98) begin",
    ),
}


def sources(folder, fault):
    if not fault:
        return SOURCES
    name, old, new = FAULTS[fault]
    original = os.path.join(ROOT, name)
    with open(original) as handle:
        text = handle.read()
    if text.count(old) != 1:
        raise SystemExit("FAIL: fault %s matches %d places in %s" % (fault, text.count(old), name))
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(name))
    with open(copy, "w") as handle:
        handle.write(text.replace(old, new))
    return [copy if path == original else path for path in SOURCES]


def build(folder, fault, jobs):
    files = sources(folder, fault)
    objects = os.path.join(folder, "obj")
    binary = os.path.join(objects, "loop_timing_tb")
    command = [
        "verilator", "--binary", "--timing", "-j", str(jobs), "--top-module", "loop_timing_tb",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
        "-CFLAGS", "-O1", "-Mdir", objects, "-o", "loop_timing_tb",
    ] + files

    # Rebuild only when the command or a source changed
    digest = hashlib.sha256(" ".join(command).encode())
    for path in files:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(folder, "stamp")
    if os.path.isfile(binary) and os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read() == digest.hexdigest():
                return binary

    os.makedirs(folder, exist_ok=True)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.isfile(binary):
        print(result.stdout[-4000:])
        raise SystemExit("FAIL: the loop timing bench did not build")
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    return binary


def run(binary):
    result = subprocess.run([binary], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=300)
    lines = result.stdout.splitlines()
    print("\n".join(lines[-40:]))
    return result.returncode == 0 and "LOOP TIMING PASS" in lines


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Runs the LOOP_TIMING register and loop timing bench")
    parser.add_argument("--build", default=DEFAULT_BUILD, help="build folder")
    parser.add_argument("--fault", choices=sorted(FAULTS), help="plant a fault in a copy of the RTL")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs, at most 4")
    options = parser.parse_args(arguments)
    folder = os.path.join(os.path.abspath(options.build), options.fault or "clean")
    binary = build(folder, options.fault, max(1, min(options.jobs, 4)))
    if run(binary):
        print("PASS: LOOP_TIMING register and loop timing")
        return 0
    print("FAIL: LOOP_TIMING register and loop timing")
    return 1


if __name__ == "__main__":
    sys.exit(main())
