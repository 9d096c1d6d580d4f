#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# loop160.py    Timing loop RTL in closed loop at 160 MHz
# -----------------------------------------------------------------------------

import argparse
import importlib.util
import os
import subprocess
import sys
import time

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, ROOT)

from model import top  # noqa: E402

# The cycle-by-cycle model of the loop and the RTL harness of the loop
# comparison are shared with it.
SPEC = importlib.util.spec_from_file_location("loop_run", os.path.join(ROOT, "tests", "rtl_model", "loop_run.py"))
loop_run = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(loop_run)

DEFAULT_BUILD = os.path.join(ROOT, "build", "clock160", "loop")

# -----------------------------------------------------------------------------
# Clock plan and line
# -----------------------------------------------------------------------------

CORE_HZ = 160e6
SYMBOL_HZ = 1.426e6
SYMBOL_CYCLES = CORE_HZ / SYMBOL_HZ
TIMING_160 = 0x00E40070

# Pair 1's error reaches the loop PAIR_SKEW cycles after pair 0's, so that
# pair 0 updates inside the window that a missed strobe of pair 1 opens.
LOOP_DELAY = 16
PAIR_SKEW = 10
FIRST_SAMPLE = 200
TED_GAIN = -0.90
TED_NOISE = 11.0

SYMBOLS = 2000
LOCK_BOUND = 16
LOCK_SYMBOLS = 500
RESIDUAL_SYMBOLS = 800
RESIDUAL_RMS = 3.0
SHORTEST_INTERVAL = 96
ONE_MISSED = (1500, 1520, 1540, 1560)
BOTH_MISSED = (1700, 1750)
HOLDOVER_CYCLES = 30 * 112

# Held frequency and tick period against the far end's, in holdover
HELD_TOLERANCE = 0.005

# -----------------------------------------------------------------------------
# Stimulus from the closed loop
# -----------------------------------------------------------------------------


def closed_loop(offset_ppm, initial_error, timing, seed):
    """Rows of the loop comparison with both network pairs sampled at the command.

    The loop model is stepped once a cycle, as the RTL is, and each sample
    is taken at the symbol's instant moved by the command then in force.
    Returns the rows, the sampling errors in command steps, the strobe
    cycles and the errors that each pair sent.
    """
    tick, window = top.loop_timing_fields(timing)
    kp, ki, limit = top.loop_fields(top.LOOP_GAIN_RESET)
    loop = top.TimingLoop(tick_cycles=tick, usable_cycles=window)
    loop.last_update = -1
    rng = np.random.default_rng(seed)
    far_period = SYMBOL_CYCLES * (1 - offset_ppm * 1e-6)

    arrivals = {}
    errors, strobes = [], []
    sent = [dict(), dict()]
    rows = []
    held = [0, 0]
    pending = False
    command = 0
    last_command = 0
    symbol = 0
    cycle = 0
    end = None
    while end is None or cycle < end:
        # sample of the next symbol
        instant = FIRST_SAMPLE + symbol * SYMBOL_CYCLES + command / 4096.0 * SYMBOL_CYCLES
        if symbol < SYMBOLS and cycle >= int(instant):
            error = (instant - FIRST_SAMPLE - symbol * far_period) / SYMBOL_CYCLES * 4096 + initial_error
            error = (error + 2048) % 4096 - 2048
            errors.append(error)
            strobes.append(cycle)
            for pair in range(2):
                missed = symbol in ONE_MISSED and pair == 1 or symbol in BOTH_MISSED
                if not missed:
                    ted = int(np.clip(round(TED_GAIN * error + rng.normal(0.0, TED_NOISE)), -32768, 32767))
                    arrival = cycle + LOOP_DELAY + pair * PAIR_SKEW
                    arrivals.setdefault(arrival, [None, None])[pair] = ted
                    sent[pair][arrival] = (symbol, ted)
            symbol += 1
            if symbol == SYMBOLS:
                end = cycle + LOOP_DELAY + PAIR_SKEW + HOLDOVER_CYCLES

        # loop input register in this cycle, as the model of the comparison
        values = arrivals.pop(cycle, [None, None])
        valid = [int(value is not None) for value in values]
        for pair in range(2):
            if valid[pair]:
                held[pair] = values[pair]
                loop.see(pair, cycle)
        rows.append([1, kp, ki, limit, tick, window,
                     valid[0], held[0] if valid[0] else 0, valid[1], held[1] if valid[1] else 0])
        take = None
        if valid[0]:
            take = (0, cycle)
        elif valid[1] or pending:
            take = (1, cycle if valid[1] else cycle - 1)
        pending = bool(valid[0] and valid[1])
        result = None
        if take is not None:
            pair, seen = take
            result = loop.ted(cycle, pair, held[pair], seen=seen)
        else:
            result = loop.tick(cycle)
        if result is not None:
            command += (result - last_command + 2048) % 4096 - 2048
            last_command = result
        cycle += 1
    return rows, np.array(errors), np.array(strobes), sent


def signed24(value):
    return value - (1 << 24) if value & 0x800000 else value

# -----------------------------------------------------------------------------
# Checks in time on the RTL's outputs
# -----------------------------------------------------------------------------


def check_tracking(errors, strobes, offset_ppm, freq, report):
    outside = np.nonzero(np.abs(errors) > LOCK_BOUND)[0]
    locked = outside[-1] + 1 if len(outside) else 0
    residual = errors[-RESIDUAL_SYMBOLS:]
    rms = float(np.sqrt(np.mean(residual ** 2)))
    held_ppm = -freq / 256.0 / 4096 / 4096 * 1e6
    intervals = np.diff(strobes)
    report("tracking %+d ppm: locked after %d symbols, residual %.2f steps rms, held %.1f ppm, "
           "strobe intervals %d to %d cycles"
           % (offset_ppm, locked, rms, held_ppm, intervals.min(), intervals.max()))
    failures = []
    if locked > LOCK_SYMBOLS:
        failures.append("locked only after %d symbols" % locked)
    if rms > RESIDUAL_RMS:
        failures.append("residual %.2f steps rms" % rms)
    if abs(held_ppm - offset_ppm) > 0.05 * abs(offset_ppm):
        failures.append("held %.1f ppm against %+d ppm" % (held_ppm, offset_ppm))
    if intervals.min() < SHORTEST_INTERVAL:
        failures.append("strobe interval of %d cycles" % intervals.min())
    return failures


def check_one_missed(got, sent, kp, ki, report):
    """Pair 0's update in the gap of a missed pair 1 strobe divides by two.

    The frequency term moves two cycles after the loop input register and
    the phase four cycles after it, by the amounts that the specification's
    formulas give for nu = 2.
    """
    failures = []
    checked = 0
    for arrival, (symbol, ted) in sorted(sent[0].items()):
        if symbol - 1 not in ONE_MISSED or ted == 0:
            continue
        last_pair1 = max(cycle for cycle in sent[1] if cycle < arrival)
        freq_before = signed24(got[arrival + loop_run.FREQ_DELAY - 1][3])
        freq_after = signed24(got[arrival + loop_run.FREQ_DELAY][3])
        phase_step = signed24((got[arrival + loop_run.PHASE_DELAY][2] - got[arrival + loop_run.PHASE_DELAY - 1][2])
                              & 0xFFFFFF)
        scaled = ted << 12
        halved_freq = freq_before + ((scaled >> ki) >> 1)
        halved_step = ((scaled >> kp) + (halved_freq >> 8)) >> 1
        report("one strobe of pair 1 missed: pair 0 updates %d cycles after pair 1's last error, "
               "frequency term %+d (halved %+d), phase %+d (halved %+d)"
               % (arrival - last_pair1, freq_after - freq_before, halved_freq - freq_before, phase_step, halved_step))
        if freq_after != halved_freq or phase_step != halved_step:
            failures.append("pair 1 not usable %d cycles after its last error" % (arrival - last_pair1))
        checked += 1
    if checked < 2:
        failures.append("only %d updates in a missed strobe's gap could be judged" % checked)
    return failures


def check_both_missed(got, sent, report):
    failures = []
    for symbol in BOTH_MISSED:
        last = max(cycle for pair in range(2) for cycle, (index, _) in sent[pair].items() if index == symbol - 1)
        resume = min(cycle for pair in range(2) for cycle, (index, _) in sent[pair].items() if index == symbol + 1)
        ticks = [cycle for cycle in range(last + loop_run.COMMAND_DELAY + 1, resume + loop_run.COMMAND_DELAY)
                 if got[cycle][0]]
        report("both strobes of symbol %d missed: %d phase updates in the %d-cycle gap"
               % (symbol, len(ticks), resume - last))
        if ticks:
            failures.append("local tick %d cycles into a gap of one missed symbol" % (ticks[0] - last
                                                                                     - loop_run.COMMAND_DELAY))
    return failures


def check_holdover(got, sent, report):
    """With no strobes, ticks come one symbol apart and step by the held term."""
    last = max(max(sent[0]), max(sent[1]))
    updates = [cycle for cycle in range(last + loop_run.COMMAND_DELAY + 1, len(got)) if got[cycle][0]]
    if len(updates) < 10:
        return ["%d local ticks in holdover" % len(updates)]
    intervals = np.diff(updates)
    period = float(np.mean(intervals[1:]))
    freq = signed24(got[-1][3])
    advance = signed24((got[updates[-1]][2] - got[updates[1]][2]) & 0xFFFFFF)
    rate = advance / float(updates[-1] - updates[1])
    held_rate = (freq >> 8) / SYMBOL_CYCLES
    report("holdover: %d ticks every %.2f cycles against a symbol of %.2f, phase %.4f LSB a cycle against "
           "%.4f held" % (len(updates), period, SYMBOL_CYCLES, rate, held_rate))
    failures = []
    if abs(period / SYMBOL_CYCLES - 1) > HELD_TOLERANCE:
        failures.append("local tick every %.1f cycles against a symbol of %.2f" % (period, SYMBOL_CYCLES))
    if held_rate == 0 or abs(rate / held_rate - 1) > HELD_TOLERANCE:
        failures.append("holdover moves the phase %.1f%% off the held frequency"
                        % (100 * (rate / held_rate - 1) if held_rate else 100))
    return failures

# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------


def run_case(binary, folder, offset_ppm, initial_error, timing, seed):
    rows, errors, strobes, sent = closed_loop(offset_ppm, initial_error, timing, seed)
    name = "loop_%+d" % offset_ppm
    stimulus_path = os.path.join(folder, name + ".stimulus")
    results_path = os.path.join(folder, name + ".results")
    with open(stimulus_path, "w") as handle:
        for row in rows:
            handle.write(" ".join(str(value) for value in row) + "\n")
    if os.path.exists(results_path):
        os.remove(results_path)
    result = subprocess.run([binary, stimulus_path, results_path], stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.isfile(results_path):
        print(result.stdout[-4000:])
        return ["the RTL run did not finish"]
    with open(results_path) as handle:
        got = [tuple(int(word) for word in text.split()) for text in handle if text.strip()]

    # every cycle against the model
    expected, _, _ = loop_run.run_model(rows)
    differ = [cycle for cycle in range(min(len(got), len(expected))) if got[cycle] != expected[cycle]]
    failures = []
    if len(got) != len(expected) or differ:
        first = differ[0] if differ else min(len(got), len(expected))
        failures.append("RTL and model differ in %d cycles, first at cycle %d" % (len(differ), first))

    def report(text):
        print("  " + text)

    kp, ki, _ = top.loop_fields(top.LOOP_GAIN_RESET)
    print("%+d ppm, LOOP_TIMING %08x, %d cycles, %d strobes, RTL and model %s"
          % (offset_ppm, timing, len(rows), len(strobes), "differ" if failures else "agree in every cycle"))
    failures += check_tracking(errors, strobes, offset_ppm, signed24(got[sent_end(sent)][3]), report)
    failures += check_one_missed(got, sent, kp, ki, report)
    failures += check_both_missed(got, sent, report)
    failures += check_holdover(got, sent, report)
    return failures


def sent_end(sent):
    return max(max(sent[0]), max(sent[1])) + loop_run.FREQ_DELAY


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Runs the timing loop RTL in closed loop on the 160 MHz clock plan")
    parser.add_argument("--build", default=DEFAULT_BUILD, help="build folder")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs, at most 4")
    parser.add_argument("--loop-timing", default="%08x" % TIMING_160,
                        help="LOOP_TIMING word in hexadecimal (the 140 MHz reset value shows the checks fail)")
    parser.add_argument("--seed", type=int, default=1, help="detector noise seed")
    options = parser.parse_args(arguments)
    folder = os.path.abspath(options.build)
    os.makedirs(folder, exist_ok=True)

    start = time.time()
    binary = loop_run.build(folder, max(1, min(options.jobs, 4)))
    timing = int(options.loop_timing, 16)
    failures = []
    for offset_ppm, initial_error in ((100, 1024), (-100, -1024)):
        failures += ["%+d ppm: %s" % (offset_ppm, text)
                     for text in run_case(binary, folder, offset_ppm, initial_error, timing, options.seed)]
    print("%.1f s" % (time.time() - start))
    for text in failures:
        print("FAIL: " + text)
    if failures:
        return 1
    print("PASS: timing loop at 160 MHz tracks, holds its frequency and keeps a pair over a missed strobe")
    return 0


if __name__ == "__main__":
    sys.exit(main())
