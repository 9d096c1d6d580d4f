#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run.py    Mode, step size and cycle count held per symbol
# -----------------------------------------------------------------------------

import argparse
import glob
import hashlib
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
DEFAULT_BUILD = os.path.join(ROOT, "build", "symbol_mode")

GROUPS = ("ted", "ffe", "decoder", "symbol_cycles")

# Planted faults: the group that must catch each, and its patches as
# (RTL file, pattern, replacement), each pattern matching exactly once.
FAULTS = {
    # ted_valid takes TED output enable in cycle 7
    "ted_enable_live": ("ted", [
        ("rtl/trx/rx_front.sv", r"symbol_data_mode & symbol_ted_enable & lock",
         "symbol_data_mode & ted_enable & lock"),
    ]),
    # ted_valid takes the partition enable in cycle 7
    "ted_accept_live": ("ted", [
        ("rtl/trx/rx_front.sv", r"(    input  logic        cfg_customer,\n)",
         "    input  logic        accept,\n\\1"),
        ("rtl/trx/rx_front.sv", r"symbol_data_mode & symbol_ted_enable & lock",
         "accept & symbol_data_mode & symbol_ted_enable & lock"),
        ("rtl/trx/trx.sv", r"(        \.sym_start      \(sym_start\),\n)(        \.cfg_customer   \(cfg_customer\),\n)",
         "\\1        .accept         (accept),\n\\2"),
    ]),
    # The FFE adapts each tap as CONTROL stands in its cycle
    "ffe_adapt_by_tap": ("ffe", [
        ("rtl/trx/ffe.sv", r"\(update_active & adapt_symbol\)", "(update_active & adapt)"),
        ("rtl/trx/ffe.sv", r"mac_coef   <= adapt_symbol \?", "mac_coef   <= adapt ?"),
    ]),
    # The FFE takes mu_ffe as it stands in each tap's cycle
    "ffe_mu_by_tap": ("ffe", [
        ("rtl/trx/ffe.sv", r"update_product >>> mu_symbol", "update_product >>> mu"),
    ]),
    # The decoder restarts only while idle and out of data mode
    "restart_by_cycle": ("decoder", [
        ("rtl/trx/trellis_decoder.sv", r"assign restart\s+= [^;]*;", "assign restart = ~busy & ~(data_mode & accept);"),
    ]),
    # An exit inside the decoder's work is forgotten
    "restart_not_held": ("decoder", [
        ("rtl/trx/trellis_decoder.sv", r"assign restart\s+= [^;]*;",
         "assign restart = ~symbol_run & ~busy & ~(data_mode & accept);"),
    ]),
    # A restart may fall between the strobe and the decoder's start
    "restart_before_start": ("decoder", [
        ("rtl/trx/trellis_decoder.sv", r"assign restart\s+= [^;]*;",
         "assign restart = ~busy & (exit_held | ~(data_mode & accept));"),
    ]),
    # The cycle count of a delayed symbol starts at its start
    "count_from_start": ("symbol_cycles", [
        ("rtl/trx/symbol_sequencer.sv", r"count <= pending \? 8'\(strobe_age\) : 8'd1;", "count <= 8'd1;"),
    ]),
    # The sign-off's surviving mutant of the count: bit 1 of its increment
    # inverted
    "count_increment_bit1": ("symbol_cycles", [
        ("rtl/trx/symbol_sequencer.sv", r"count <= count \+ 8'd1;", "count <= (count + 8'd1) ^ 8'd2;"),
    ]),
}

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


def rtl_sources(folder, fault):
    paths = (sorted(glob.glob(os.path.join(ROOT, "rtl", "common", "*.sv")))
             + sorted(glob.glob(os.path.join(ROOT, "rtl", "trx", "*.sv"))))
    if fault is None:
        return paths
    texts = {}
    for name, pattern, replacement in FAULTS[fault][1]:
        path = os.path.join(ROOT, name)
        if path not in texts:
            with open(path) as handle:
                texts[path] = handle.read()
        texts[path], count = re.subn(pattern, replacement, texts[path])
        if count != 1:
            raise SystemExit("FAIL: fault %s matches %d places in %s" % (fault, count, name))
    os.makedirs(folder, exist_ok=True)
    sources = []
    for path in paths:
        if path in texts:
            copy = os.path.join(folder, os.path.basename(path))
            with open(copy, "w") as handle:
                handle.write(texts[path])
            sources.append(copy)
        else:
            sources.append(path)
    return sources


def build(folder, fault, jobs):
    os.makedirs(folder, exist_ok=True)
    sources = kit_sources() + rtl_sources(folder, fault) + [os.path.join(HERE, "symbol_mode_tb.sv")]
    objects = os.path.join(folder, "obj")
    binary = os.path.join(objects, "symbol_mode_tb")
    command = [
        "verilator", "--binary", "--timing", "-j", str(jobs), "--top-module", "symbol_mode_tb",
        "+define+FUNCTIONAL",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-SPECIFYIGN",
        "-CFLAGS", "-O1", "-Mdir", objects, "-o", "symbol_mode_tb",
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
    with open(os.path.join(folder, "build.log"), "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0 or not os.path.isfile(binary):
        print(result.stdout[-4000:])
        raise SystemExit("FAIL: the symbol mode bench did not build")
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    return binary

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------


def run(binary, group, seed):
    result = subprocess.run([binary, "+test=%s" % group, "+seed=%d" % seed], stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True, timeout=600)
    lines = result.stdout.splitlines()
    print("\n".join(line for line in lines if line.startswith(("MISMATCH", "SYMBOL MODE"))))
    return result.returncode == 0 and "PASS" in lines and "FAIL" not in lines


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Runs the symbol mode bench on the partition")
    parser.add_argument("--build", default=DEFAULT_BUILD, help="build folder")
    parser.add_argument("--fault", choices=sorted(FAULTS), help="plant a fault in a copy of the RTL")
    parser.add_argument("--group", action="append", choices=GROUPS,
                        help="case group, repeated (default: the fault's group, or all)")
    parser.add_argument("--seed", type=int, default=1, help="stimulus seed")
    parser.add_argument("--jobs", type=int, default=3, help="compile jobs, at most 3")
    options = parser.parse_args(arguments)
    folder = os.path.join(os.path.abspath(options.build), options.fault or "clean")
    binary = build(folder, options.fault, max(1, min(options.jobs, 3)))

    groups = options.group or ([FAULTS[options.fault][0]] if options.fault else list(GROUPS))
    failed = [group for group in groups if not run(binary, group, options.seed)]
    for group in failed:
        print("FAIL: %s" % group)
    if failed:
        return 1
    print("PASS: %s" % ", ".join(groups))
    return 0


if __name__ == "__main__":
    sys.exit(main())
