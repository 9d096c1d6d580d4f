#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# flag_run.py    Sticky sync-loss flag of one frame regenerator
# -----------------------------------------------------------------------------

import argparse
import hashlib
import importlib
import importlib.util
import os
import random
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))

DEFAULT_BUILD = os.path.join(ROOT, "build", "eco_flag")
CLOCK_GATE_CELL = os.path.join(ROOT, "tests", "scan", "sg13g2_slgcp_1.v")

SEED = 29
SATURATED = 255
EXTRA_LOSSES = 6

FRAME = 2852
FILLER = FRAME - 2
PAYLOAD = FRAME - 4
SYNC_HIGH = 0xB
SYNC_LOW = 0x1

# Planted faults: the flag follows the counter's increment condition, or a
# clear beats a loss in the same cycle.
FAULTS = {
    "counter": (r"end else if \(sync_lost\) begin(\s+sync_lost_flag <= 1'b1;)",
                r"end else if (sync_lost && sync_losses != 8'hFF) begin\1"),
    "clear-first": (r"end else if \(sync_lost\) begin\s+sync_lost_flag <= 1'b1;\s+"
                    r"end else if \(sync_lost_clear\) begin\s+sync_lost_flag <= 1'b0;",
                    "end else if (sync_lost_clear) begin sync_lost_flag <= 1'b0; "
                    "end else if (sync_lost) begin sync_lost_flag <= 1'b1;"),
}


def crc6(crc, value, bits):
    """CRC-6 of the frame, x^6 + x + 1, first bit first."""
    for shift in range(bits - 1, -1, -1):
        feedback = ((value >> shift) ^ (crc >> 5)) & 1
        crc = ((crc << 1) & 0x3F) ^ (0x03 if feedback else 0)
    return crc

# -----------------------------------------------------------------------------
# Sources and build
# -----------------------------------------------------------------------------


SOURCES = ROOT


def check_sources(sources):
    regen = os.path.join(sources, "rtl", "top", "frame_regen.sv")
    if not os.path.isfile(regen):
        raise SystemExit("FAIL: %s is missing" % regen)


def design_copy(sources, folder, fault):
    with open(os.path.join(sources, "rtl", "top", "frame_regen.sv")) as handle:
        text = handle.read()
    if fault:
        pattern, replacement = FAULTS[fault]
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            raise SystemExit("FAIL: fault %s matches %d places in frame_regen.sv" % (fault, count))
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "frame_regen.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def build(folder, sources, fault, jobs):
    regen = design_copy(sources, folder, fault)
    inputs = [os.path.join(sources, "rtl", "common", "clock_gate.sv"), CLOCK_GATE_CELL, regen]
    harness = os.path.join(HERE, "flag_harness.cpp")
    objects = os.path.join(folder, "obj")
    binary = os.path.join(objects, "flag_harness")
    command = [
        "verilator", "--cc", "--exe", "--build", "-j", str(jobs),
        "--top-module", "frame_regen", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-CFLAGS", "-O1", "-Mdir", objects, "-o", "flag_harness",
    ] + inputs + [harness]

    digest = hashlib.sha256(" ".join(command).encode())
    for path in inputs + [harness]:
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
        raise SystemExit("FAIL: Verilator build failed, see %s" % os.path.join(folder, "build.log"))
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    return binary

# -----------------------------------------------------------------------------
# Stimulus
# -----------------------------------------------------------------------------

CLEAR_BIT = 1 << 6


class Stimulus:
    """Input rows and the checks that the specification fixes directly.

    A row holds the inputs of one clock edge, and its results are the outputs
    after that edge. The nibble of row n is registered at edge n and a loss
    that it causes is seen at edge n + 1, so row n + 1 is the loss cycle.
    """

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.rows = bytearray()
        self.checks = []
        self.losses = 0
        self.previous = 0

    def row(self, nibble, enable=1, clear=0, reset=0):
        self.rows.append(nibble | 1 << 4 | enable << 5 | clear << 6 | (not reset) << 7)
        self.previous = nibble
        return len(self.rows) - 1

    def filler(self, count, enable=1, clear=0):
        for _ in range(count):
            nibble = self.random.randrange(16)
            while self.previous == SYNC_HIGH and nibble == SYNC_LOW:
                nibble = self.random.randrange(16)
            self.row(nibble, enable, clear)
        return len(self.rows) - 1

    def check(self, row, field, value, label):
        self.checks.append((row, field, value, label))

    def core_reset(self, clear_after, cycles=3):
        first = len(self.rows)
        for _ in range(cycles):
            self.row(0, reset=1)
        self.losses = 0
        for field in ("flag", "losses", "in_sync"):
            self.check(first, field, 0, "rst_n clears " + field)
        released = self.filler(1, clear=int(clear_after))
        self.check(released, "flag", 0, "flag in the first cycle after rst_n (clear %d)" % clear_after)
        held = self.filler(50)
        self.check(held, "flag", 0, "flag after rst_n")

    def acquire(self):
        """A sync word, a frame with a good CRC and the confirming sync word."""
        self.row(SYNC_HIGH)
        self.row(SYNC_LOW)
        crc = 0
        for _ in range(PAYLOAD):
            self.filler(1)
            crc = crc6(crc, self.previous, 4)
        crc = crc6(crc, 0, 2)
        self.row(crc >> 4)
        self.row(crc & 0xF)
        self.row(SYNC_HIGH)
        found = self.row(SYNC_LOW)
        self.check(found + 1, "in_sync", 1, "in sync after a confirming sync word")

    def frame(self, sync=True):
        self.filler(FILLER)
        if sync:
            self.row(SYNC_HIGH)
            self.row(SYNC_LOW)
        else:
            self.filler(2)

    def lose(self, clear=None):
        """Two missed sync words, with a clear before, early in, at or after the loss cycle."""
        self.frame(sync=False)
        self.filler(FILLER - 200)
        self.filler(1, clear=int(clear == "before"))
        self.filler(200)
        self.filler(1, clear=int(clear == "early"))
        loss = self.filler(1, clear=int(clear == "at"))
        after = self.filler(1, clear=int(clear == "after"))
        self.losses += 1

        number = self.losses
        if clear in ("before", "early"):
            self.check(loss - 1, "flag", 0, "flag cleared before loss %d" % number)
        self.check(loss, "flag", 1, "flag set by loss %d (clear %s)" % (number, clear))
        self.check(loss, "in_sync", 0, "sync dropped by loss %d" % number)
        self.check(loss, "losses", min(number, SATURATED), "counter after loss %d" % number)
        self.check(after, "flag", 0 if clear == "after" else 1, "flag after loss %d (clear %s)" % (number, clear))
        return loss

    def stop_at_loss(self):
        """frame_enable falls with the nibble that would complete a loss."""
        self.frame(sync=False)
        self.filler(FILLER + 1)
        stopped = self.filler(1, enable=0)
        held = self.filler(100, enable=0)
        self.check(stopped + 1, "in_sync", 0, "frame_enable low drops sync")
        self.check(held, "flag", 0, "frame_enable low in the loss cycle sets no flag")
        self.check(held, "losses", min(self.losses, SATURATED), "frame_enable low in the loss cycle counts no loss")
        self.filler(1)


def stimulus(seed):
    bench = Stimulus(seed)
    for _ in range(4):
        bench.row(0, reset=1)
    bench.filler(100)

    # Flag held with the clear low, then cleared, then cleared again at 0
    bench.acquire()
    bench.frame()
    bench.lose()
    held = bench.filler(500)
    bench.check(held, "flag", 1, "flag held without a clear")
    cleared = bench.filler(1, clear=1)
    bench.check(cleared, "flag", 0, "flag cleared")
    bench.filler(20)
    cleared = bench.filler(1, clear=1)
    bench.check(cleared, "flag", 0, "clear with the flag at 0")
    bench.filler(30)

    # Clear in the loss cycle with the flag at 0, then at 1
    bench.acquire()
    bench.lose("at")
    bench.filler(40)
    bench.acquire()
    bench.lose("at")
    bench.filler(40)

    # frame_enable falling in sync, with the flag at 1, then at 0
    bench.acquire()
    bench.filler(1000)
    stopped = bench.filler(1, enable=0)
    bench.check(stopped + 1, "in_sync", 0, "frame_enable low drops sync")
    held = bench.filler(200, enable=0)
    bench.check(held, "flag", 1, "frame_enable falling keeps the flag")
    bench.check(held, "losses", bench.losses, "frame_enable falling counts no loss")
    bench.filler(1, clear=1)
    bench.filler(10)
    bench.acquire()
    bench.filler(300)
    held = bench.filler(100, enable=0)
    bench.check(held, "flag", 0, "frame_enable falling leaves the flag at 0")
    bench.filler(10)
    bench.acquire()
    bench.stop_at_loss()

    # rst_n in mid-traffic with the flag set
    bench.acquire()
    bench.lose()
    bench.acquire()
    bench.filler(700)
    bench.core_reset(clear_after=False)
    bench.filler(20)

    # Counter to saturation and past it. The flag is cleared before most
    # losses from 254 on, so that each of them must set it again.
    placements = (None, "before", "early", "at", "after")
    final = {254: "before", 255: "before", 256: "at", 257: "before", 258: "early", 259: "at", 260: None,
             261: "after"}
    while bench.losses < SATURATED + EXTRA_LOSSES:
        clear = final.get(bench.losses + 1, bench.random.choice(placements))
        bench.acquire()
        bench.lose(clear)
        bench.filler(bench.random.randrange(1, 8))

    # frame_enable and rst_n with the counter saturated
    bench.filler(1, clear=1)
    bench.acquire()
    bench.stop_at_loss()
    bench.acquire()
    bench.lose()
    bench.filler(300)
    bench.core_reset(clear_after=True)
    bench.filler(100)
    return bench

# -----------------------------------------------------------------------------
# Model run
# -----------------------------------------------------------------------------


class ModelRegenerator:
    """The RTL's input and enable registers around the model's receiver."""

    def __init__(self, top):
        self.top = top
        self.losses = 0
        self.saturated_losses = 0
        self.clears_at_loss = 0
        self.reset()

    def reset(self):
        self.receiver = self.top.FrameReceiver(self.top.JitterBuffer())
        self.valid = 0
        self.nibble = 0
        self.enabled = 0

    def edge(self, row):
        if not row & 0x80:
            self.reset()
        else:
            receiver = self.receiver
            before = receiver.losses
            if row & CLEAR_BIT:
                receiver.clear_sync_lost()
            if not self.enabled:
                receiver.stop()
            elif self.valid:
                receiver.receive(self.nibble)
            if receiver.losses != before:
                self.losses += 1
                self.saturated_losses += before >= SATURATED
                self.clears_at_loss += bool(row & CLEAR_BIT)
            self.valid = (row >> 4) & 1
            self.enabled = (row >> 5) & 1
            if self.valid:
                self.nibble = row & 0xF
        receiver = self.receiver
        crc_errors = min(receiver.crc_errors, 0xFFFF)
        return (int(receiver.in_sync) | receiver.sync_lost << 1, min(receiver.losses, SATURATED),
                crc_errors & 0xFF, crc_errors >> 8)


def load_model(sources):
    """The model package, loaded from the given folder."""
    folder = os.path.join(sources, "model")
    spec = importlib.util.spec_from_file_location("eco_model", os.path.join(folder, "__init__.py"),
                                                  submodule_search_locations=[folder])
    package = importlib.util.module_from_spec(spec)
    sys.modules["eco_model"] = package
    spec.loader.exec_module(package)
    top = importlib.import_module("eco_model.top")
    if not hasattr(top.FrameReceiver, "clear_sync_lost"):
        raise SystemExit("FAIL: %s holds no sync-loss flag" % top.__file__)
    return top


def reference(sources, seed=SEED):
    """Stimulus, its direct checks, and the model's outputs in every cycle."""
    bench = stimulus(seed)
    model = ModelRegenerator(load_model(sources))
    expected = bytearray()
    for row in bench.rows:
        expected.extend(model.edge(row))
    return bench, expected, model

# -----------------------------------------------------------------------------
# RTL run and comparison
# -----------------------------------------------------------------------------

FIELDS = {
    "in_sync": lambda result: result[0] & 1,
    "flag": lambda result: (result[0] >> 1) & 1,
    "losses": lambda result: result[1],
    "crc_errors": lambda result: result[2] | result[3] << 8,
}


def simulate(binary, folder, rows):
    stimulus_path = os.path.join(folder, "flag.stimulus")
    results_path = os.path.join(folder, "flag.results")
    with open(stimulus_path, "wb") as handle:
        handle.write(rows)
    if os.path.exists(results_path):
        os.remove(results_path)
    result = subprocess.run([binary, stimulus_path, results_path], stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.isfile(results_path):
        print(result.stdout[-4000:])
        return None
    with open(results_path, "rb") as handle:
        return handle.read()


def compare(bench, expected, got):
    """Cycles that differ from the model by field, the first of them, and failed checks."""
    mismatches = dict.fromkeys(FIELDS, 0)
    first = None
    if len(got) != len(expected):
        first = "the RTL gave %d result rows for %d cycles" % (len(got) // 4, len(expected) // 4)
    elif got != expected:
        for cycle in range(len(expected) // 4):
            rtl = got[4 * cycle:4 * cycle + 4]
            model = expected[4 * cycle:4 * cycle + 4]
            if rtl == model:
                continue
            for name, field in FIELDS.items():
                if field(rtl) != field(model):
                    mismatches[name] += 1
                    if first is None:
                        first = "cycle %d: %s RTL %d, model %d" % (cycle, name, field(rtl), field(model))

    failed = []
    for row, name, value, label in bench.checks:
        if 4 * row + 4 > len(got):
            failed.append("cycle %d: %s, no RTL result" % (row, label))
            continue
        rtl = FIELDS[name](got[4 * row:4 * row + 4])
        if rtl != value:
            failed.append("cycle %d: %s, %s is %d, expected %d" % (row, label, name, rtl, value))
    return mismatches, first, failed


def run(sources, build_folder, fault, jobs, prepared):
    """Builds one design, runs it and prints the outcome. Returns 0 on a pass."""
    start = time.time()
    folder = os.path.join(build_folder, fault or "patched")
    binary = build(folder, sources, fault, max(1, min(jobs, 4)))
    built = time.time()
    bench, expected, model = prepared
    got = simulate(binary, folder, bench.rows)
    if got is None:
        print("FAIL: the RTL run did not finish")
        return 1
    mismatches, first, failed = compare(bench, expected, got)

    print("%s design, %d cycles, %d losses (%d with the counter saturated, %d with a clear in their cycle), "
          "%d clears, %d direct checks"
          % (fault or "patched", len(bench.rows), model.losses, model.saturated_losses, model.clears_at_loss,
             sum(1 for row in bench.rows if row & CLEAR_BIT), len(bench.checks)))
    print("build %.1f s, RTL run and comparison %.1f s" % (built - start, time.time() - built))
    for name, count in mismatches.items():
        print("  %-12s %s" % (name, "FAIL, %d cycles differ" % count if count else "pass"))
    print("  %-12s %s" % ("checks", "FAIL, %d of %d" % (len(failed), len(bench.checks)) if failed else "pass"))
    for text in failed[:10]:
        print("    " + text)
    if first is None and not failed and model.saturated_losses > 0:
        print("PASS: flag, sync and counters agree with the model in every cycle, and every check holds")
        return 0
    print("FAIL: %s" % (first or (failed[0] if failed else "no loss with the counter saturated")))
    return 1

# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Checks the sticky sync-loss flag of the patched frame regenerator")
    parser.add_argument("--sources", default=ROOT, help="folder holding rtl/ and model/")
    parser.add_argument("--build", default=DEFAULT_BUILD, help="build folder")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs, at most 4")
    parser.add_argument("--seed", type=int, default=SEED, help="stimulus seed")
    parser.add_argument("--fault", choices=sorted(FAULTS), help="plant a fault in a private copy of the design")
    options = parser.parse_args(arguments)
    sources = os.path.abspath(options.sources)

    start = time.time()
    check_sources(sources)
    prepared = reference(sources, options.seed)
    print("stimulus and model %.1f s" % (time.time() - start))
    return run(sources, os.path.abspath(options.build), options.fault, options.jobs, prepared)


if __name__ == "__main__":
    sys.exit(main())
