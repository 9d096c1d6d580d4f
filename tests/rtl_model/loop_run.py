#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# loop_run.py    Timing loop RTL against the reference model
# -----------------------------------------------------------------------------

import argparse
import hashlib
import os
import random
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, ROOT)

from model import top  # noqa: E402
from model.fixed import wrap  # noqa: E402

DEFAULT_BUILD = os.path.join(ROOT, "build", "loop_model")
SOURCES = [
    os.path.join(ROOT, "rtl", "common", "clock_gate.sv"),
    os.path.join(ROOT, "tests", "scan", "sg13g2_slgcp_1.v"),
    os.path.join(ROOT, "rtl", "top", "timing_loop.sv"),
]

CYCLES = 60000
SEED = 13
MIN_SPACING = 3

# Outputs follow the loop's input register by five cycles for the phase
# command, four for the phase and two for the frequency term.
COMMAND_DELAY = 5
PHASE_DELAY = 4
FREQ_DELAY = 2

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------


def build(folder, jobs):
    harness = os.path.join(HERE, "loop_harness.cpp")
    objects = os.path.join(folder, "obj")
    binary = os.path.join(objects, "loop_harness")
    command = [
        "verilator", "--cc", "--exe", "--build", "-j", str(jobs),
        "--top-module", "timing_loop", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-CFLAGS", "-O1", "-Mdir", objects, "-o", "loop_harness",
    ] + SOURCES + [harness]

    digest = hashlib.sha256(" ".join(command).encode())
    for path in SOURCES + [harness]:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(folder, "stamp")
    if os.path.isfile(binary) and os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read() == digest.hexdigest():
                return binary

    os.makedirs(folder, exist_ok=True)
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


def error_value(rng):
    kind = rng.random()
    if kind < 0.5:
        return rng.randint(-64, 64)
    if kind < 0.85:
        return rng.randint(-2000, 2000)
    return rng.choice((-32768, 32767, rng.randint(-32768, 32767)))


def stimulus(cycles, seed):
    """Rows of enable, kp, ki, limit, tick, window and both pairs' valid and error.

    Each segment holds one gain and LOOP_TIMING setting and one pattern:
    both pairs in the same cycle, pair 0 alone, pair 1 alone, both at
    random, or long gaps that let the local tick run. Half of the setting
    changes come with the loop on and updates in flight. The settings are
    those of the 140 and 160 MHz grades or drawn at random.
    """
    rng = random.Random(seed)
    rows = []
    while len(rows) < cycles:
        kp = rng.choice((0, 1, 2, 3, 3, 4, 6, 10, 14, 20, 31))
        ki = rng.choice((0, 2, 3, 3, 5, 8, 12, 16, 31))
        limit = rng.choice((0, 1, 2, 8, 32, 32, 63))
        tick, window = rng.choice(((98, 200), (98, 200), (112, 228), (112, 228),
                                   (rng.randint(0, 255), rng.randint(0, 511))))
        pattern = rng.choice(("both", "n0", "n1", "random", "gaps"))
        length = rng.randint(1500, 5000)
        for _ in range(rng.choice((0, 12))):
            rows.append([0, kp, ki, limit, tick, window, 0, 0, 0, 0])

        last = [-MIN_SPACING, -MIN_SPACING]
        next_strobe = rng.randint(0, 98)
        for index in range(length):
            valid = [0, 0]
            if pattern in ("both", "n0", "n1") and index == next_strobe:
                valid = [int(pattern != "n1"), int(pattern != "n0")]
                next_strobe += rng.choice((98, 98, 99, 96))
            elif pattern == "random":
                valid = [int(rng.random() < 0.02), int(rng.random() < 0.02)]
            elif pattern == "gaps" and index == next_strobe:
                valid = [int(rng.random() < 0.6), int(rng.random() < 0.6)]
                next_strobe += rng.choice((50, 150, window - 1, window, window + 1, 300, 400))
            for pair in range(2):
                if valid[pair] and index - last[pair] < MIN_SPACING:
                    valid[pair] = 0
                if valid[pair]:
                    last[pair] = index
            enable = int(rng.random() > 0.002) if index > 3 else 1
            rows.append([enable, kp, ki, limit, tick, window,
                         valid[0], error_value(rng) if valid[0] else rng.randint(-9, 9),
                         valid[1], error_value(rng) if valid[1] else rng.randint(-9, 9)])
    return rows[:cycles]

# -----------------------------------------------------------------------------
# Model run
# -----------------------------------------------------------------------------


def run_model(rows, fault=False):
    """Expected phase_valid, phase_cmd, phase and freq after every edge."""
    if fault:
        top.FREQUENCY_SHIFT = 7
    loop = top.TimingLoop()
    loop.last_update = -1
    limited = 0

    # Row r holds the registers after edge r, so the input row r is the
    # loop's input register and configuration copy in row r.
    events = []
    held = [0, 0]
    pending = False
    for cycle, (enable, kp, ki, limit, tick, window, valid_n0, value_n0, valid_n1, value_n1) in enumerate(rows):
        loop.kp, loop.ki, loop.limit = kp, ki, limit
        loop.tick_cycles, loop.usable_cycles = tick, window
        valid = (valid_n0, valid_n1)
        for pair, value in ((0, value_n0), (1, value_n1)):
            if valid[pair]:
                held[pair] = value

        take = None
        if enable and valid_n0:
            take = (0, cycle)
        elif enable and (valid_n1 or pending):
            take = (1, cycle if valid_n1 else cycle - 1)
        pending = bool(enable and valid_n0 and valid_n1)
        for pair in range(2):
            if valid[pair]:
                loop.see(pair, cycle)

        before = loop.phase
        if take is not None:
            pair, seen = take
            loop.ted(cycle, pair, held[pair], seen=seen)
            events.append((cycle, loop.phase, loop.frequency))
        elif enable and loop.tick(cycle) is not None:
            events.append((cycle, loop.phase, None))
        else:
            continue
        if limit and abs(wrap(loop.phase - before, top.PHASE_BITS)) == limit << top.COMMAND_SHIFT:
            limited += 1

    expected = []
    phase = freq = command = 0
    by_cycle = {}
    for cycle, phase_after, freq_after in events:
        by_cycle.setdefault(cycle + FREQ_DELAY, {})["freq"] = freq_after
        by_cycle.setdefault(cycle + PHASE_DELAY, {})["phase"] = phase_after
        by_cycle.setdefault(cycle + COMMAND_DELAY, {})["command"] = (phase_after >> 12) & 0xFFF
    for cycle in range(len(rows)):
        change = by_cycle.get(cycle, {})
        if change.get("freq") is not None:
            freq = change["freq"] & 0xFFFFFF
        if "phase" in change:
            phase = change["phase"] & 0xFFFFFF
        valid = int("command" in change)
        if valid:
            command = change["command"]
        expected.append((valid, command, phase, freq))
    return expected, len(events), limited

# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Compares the timing loop RTL with the reference model")
    parser.add_argument("--build", default=DEFAULT_BUILD, help="build folder")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs, at most 4")
    parser.add_argument("--cycles", type=int, default=CYCLES, help="cycles to run")
    parser.add_argument("--seed", type=int, default=SEED, help="stimulus seed")
    parser.add_argument("--fault-frequency-shift", action="store_true",
                        help="run the model with the frequency term shifted by 7, to see the check fail")
    options = parser.parse_args(arguments)
    folder = os.path.abspath(options.build)

    start = time.time()
    binary = build(folder, max(1, min(options.jobs, 4)))
    rows = stimulus(options.cycles, options.seed)
    stimulus_path = os.path.join(folder, "loop.stimulus")
    results_path = os.path.join(folder, "loop.results")
    with open(stimulus_path, "w") as handle:
        for row in rows:
            handle.write(" ".join(str(value) for value in row) + "\n")
    if os.path.exists(results_path):
        os.remove(results_path)
    result = subprocess.run([binary, stimulus_path, results_path], stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.isfile(results_path):
        print(result.stdout[-4000:])
        print("FAIL: the RTL run did not finish")
        return 1
    with open(results_path) as handle:
        got = [tuple(int(word) for word in text.split()) for text in handle if text.strip()]

    expected, updates, limited = run_model(rows, options.fault_frequency_shift)
    names = ("phase_valid", "phase_cmd", "phase", "freq")
    mismatches = [0, 0, 0, 0]
    first = None
    for cycle in range(max(len(got), len(expected))):
        if cycle >= len(got) or cycle >= len(expected):
            mismatches[0] += 1
            first = first or "cycle %d: %s output rows" % (cycle, "missing RTL" if cycle >= len(got) else "extra RTL")
            continue
        for index, name in enumerate(names):
            if got[cycle][index] != expected[cycle][index]:
                mismatches[index] += 1
                if first is None:
                    first = "cycle %d: %s RTL 0x%x, model 0x%x" % (cycle, name, got[cycle][index],
                                                                 expected[cycle][index])

    commands = sum(row[0] for row in got)
    saturated = sum(1 for row in expected if row[3] in (0x7FFFFF, 0x800000))
    print("%d cycles, %d model updates and ticks, %d of them at the limit, %d RTL phase updates, "
          "%d cycles with freq saturated, %.1f s"
          % (len(rows), updates, limited, commands, saturated, time.time() - start))
    for name, count in zip(names, mismatches):
        print("  %-12s %s" % (name, "FAIL, %d cycles differ" % count if count else "pass"))
    if first is None and updates > 0:
        print("PASS: timing loop RTL and model agree in every cycle")
        return 0
    print("FAIL: first mismatch at %s" % first)
    return 1


if __name__ == "__main__":
    sys.exit(main())
