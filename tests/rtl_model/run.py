#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run.py    Partition RTL against the reference model
# -----------------------------------------------------------------------------

import argparse
import glob
import hashlib
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, ROOT)

from model import trx  # noqa: E402
from model.fixed import sat  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
DEFAULT_BUILD = os.path.join(ROOT, "build", "rtl_model")

FBF_TAPS = 80
LEAD_CYCLES = 40
ECHO_SHIFT = 10
ADAPT_ALL = trx.ADAPT_FFE | trx.ADAPT_ECHO | trx.ADAPT_FBF | trx.TED_ENABLE

# Strobe intervals of 98 and 99 cycles, 98.18 on average
INTERVAL_SHORT = 98
INTERVAL_EXTRA = 18

# Port, line, symbol count and CONTROL writes (before symbol, data mode) of
# each run. The data-mode gap restarts the decoder.
RUNS = {
    "n0-data-1000": ("n0", "data", 1000, ()),
    "n0-data-300": ("n0", "data", 300, ()),
    "n0-activation-1000": ("n0", "activation", 1000, ()),
    "n0-activation-300": ("n0", "activation", 300, ()),
    "n0-data-gap-600": ("n0", "data", 600, ((300, False), (340, True))),
    "c0-data-300": ("c0", "data", 300, ()),
    "c0-activation-300": ("c0", "activation", 300, ()),
}
DEFAULT_RUNS = ("n0-data-1000", "n0-activation-1000", "n0-data-gap-600", "c0-data-300",
                "c0-activation-300")

# Planted faults: (RTL file, line to change, replacement)
FAULTS = {
    "rx_bits_every_output_edge": (
        "rtl/trx/trellis_decoder.sv",
        "        end else if (nibble_ready) begin\n            rx_bits <= descrambled;",
        "        end else if (1'b1) begin\n            rx_bits <= descrambled;",
    ),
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
    if not fault:
        return paths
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
    return [copy if path == original else path for path in paths]


def build(folder, jobs, fault=None):
    sources = kit_sources() + rtl_sources(folder, fault)
    harness = os.path.join(HERE, "harness.cpp")
    objects = os.path.join(folder, "obj")
    binary = os.path.join(objects, "harness")
    command = [
        "verilator", "--cc", "--exe", "--build", "-j", str(jobs),
        "--top-module", "trx", "-GFBF_TAPS=%d" % FBF_TAPS,
        "--assert", "+define+FUNCTIONAL",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-SPECIFYIGN",
        "-CFLAGS", "-O1", "-Mdir", objects, "-o", "harness",
    ] + sources + [harness]

    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources + [harness]:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(folder, "stamp")
    if os.path.isfile(binary) and os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read() == digest.hexdigest():
                return binary, 0.0

    os.makedirs(folder, exist_ok=True)
    start = time.time()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(folder, "build.log"), "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0 or not os.path.isfile(binary):
        print(result.stdout[-4000:])
        raise SystemExit("FAIL: Verilator build failed, see %s" % os.path.join(folder, "build.log"))
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    return binary, time.time() - start

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------


def read_hex(path, bits):
    values = []
    with open(path) as handle:
        for text in handle:
            text = text.strip()
            if text and not text.startswith("//"):
                value = int(text, 16)
                values.append(value - (1 << bits) if value >> (bits - 1) else value)
    return values


def intervals(count):
    values = []
    phase = 0
    for _ in range(count):
        phase += INTERVAL_EXTRA
        if phase >= 100:
            phase -= 100
            values.append(INTERVAL_SHORT + 1)
        else:
            values.append(INTERVAL_SHORT)
    return values


def nibble_source(count):
    return [index % 16 for index in range(count)]


class Case:
    def __init__(self, name):
        self.name = name
        self.port, self.mode, self.symbols, changes = RUNS[name]
        self.customer = self.port.startswith("c")
        self.control = self.control_word(self.mode == "data")
        self.control_writes = [(symbol, self.control_word(data_mode)) for symbol, data_mode in changes]
        self.mu = trx.MU_RESET
        self.lock_threshold = trx.LOCK_THRESHOLD_RESET
        self.line = read_hex(os.path.join(CASES, "line_%s_%s.hex" % (self.port, self.mode)), 16)
        self.echo = read_hex(os.path.join(CASES, "echo_taps.hex"), 16)
        precoder = read_hex(os.path.join(CASES, "precoder_%s.hex" % self.port), 32)
        self.precoder = [value & 0xFFFFFFFF for value in precoder][:FBF_TAPS]
        self.nibbles = nibble_source(self.symbols)
        self.intervals = intervals(self.symbols)

    @staticmethod
    def control_word(data_mode):
        return trx.ENABLE | ADAPT_ALL | (trx.DATA_MODE if data_mode else 0)

    def write_stimulus(self, path):
        fields = [
            ("customer", [int(self.customer)]),
            ("taps", [FBF_TAPS]),
            ("symbols", [self.symbols]),
            ("control", [self.control]),
            ("mu", [self.mu]),
            ("lock_threshold", [self.lock_threshold]),
            ("lead_cycles", [LEAD_CYCLES]),
            ("echo_shift", [ECHO_SHIFT]),
            ("echo", self.echo),
            ("precoder", self.precoder),
            ("line", self.line[:self.symbols]),
            ("nibbles", self.nibbles),
            ("intervals", self.intervals),
            ("control_writes", [value for write in self.control_writes for value in write]),
        ]
        with open(path, "w") as handle:
            for key, values in fields:
                handle.write("%s %s\n" % (key, " ".join(str(value) for value in values)))


# -----------------------------------------------------------------------------
# RTL run
# -----------------------------------------------------------------------------


def run_rtl(binary, case, folder):
    stimulus = os.path.join(folder, case.name + ".stimulus")
    results = os.path.join(folder, case.name + ".results")
    case.write_stimulus(stimulus)
    if os.path.exists(results):
        os.remove(results)
    start = time.time()
    result = subprocess.run([binary, stimulus, results], stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    elapsed = time.time() - start
    if result.returncode != 0 or not os.path.isfile(results):
        print(result.stdout[-4000:])
        return None, elapsed
    values = {}
    with open(results) as handle:
        for text in handle:
            words = text.split()
            values[words[0]] = [int(word) for word in words[1:]]
    return values, elapsed

# -----------------------------------------------------------------------------
# Model run
# -----------------------------------------------------------------------------


def echo_of(samples, taps):
    total = 0
    for index, tap in enumerate(taps):
        position = len(samples) - 1 - index
        if position >= 0:
            total += tap * samples[position]
    return total >> ECHO_SHIFT


def run_model(case, x_given=None, echo_step_fault=False):
    partition = trx.Partition(customer=case.customer, fbf_taps=FBF_TAPS)
    mu = case.mu
    if echo_step_fault:
        mu += 1 << 5
    partition.mu = mu
    partition.lock_threshold = case.lock_threshold
    partition.write_precoder(case.precoder)
    partition.set_control(case.control)
    shaping = trx.ShapingFilter()
    control_writes = dict(case.control_writes)

    # The four samples of the symbol formed in interval n are taken in n + 1
    samples = []
    pending = [0, 0, 0, 0]
    xs, rx_symbol, rx_nibble, ted_symbol, ted_value = [], [], [], [], []
    for index in range(case.symbols):
        if x_given is None:
            x = sat(case.line[index] + echo_of(samples, case.echo), 14)
        else:
            x = x_given[index]
        xs.append(x)
        if index in control_writes:
            partition.set_control(control_writes[index])
        record = partition.step(x, case.nibbles[index])
        if record.rx_nibble is not None:
            rx_symbol.append(index)
            rx_nibble.append(record.rx_nibble)
        if record.ted_valid:
            ted_symbol.append(index)
            ted_value.append(record.ted)
        samples.extend(pending)
        pending = shaping.enter(record.value)

    lock = int(partition.lock())
    return {
        "x": xs,
        "samples": samples,
        "rx_symbol": rx_symbol,
        "rx_nibble": rx_nibble,
        "ted_symbol": ted_symbol,
        "ted_value": ted_value,
        "echo_words": partition.echo_words(),
        "fbf_words": partition.fbf_words(),
        "precoder_words": list(case.precoder),
        "ffe_words": partition.ffe_words(),
        "reset_id": [0x7258],
        "reset_status": [0],
        "reset_mu": [trx.MU_RESET],
        "reset_lock_threshold": [trx.LOCK_THRESHOLD_RESET],
        "reset_error_level": [trx.ERROR_LEVEL_RESET],
        "final_control": [partition.control],
        "final_status": [(1 << 5) | (lock << 3)],
        "final_symbol_cycles": [95],
        "final_overrun": [0],
        "final_error_level": [partition.error_level & 0xFFFF],
        "final_symbol_count": [partition.symbol_count & 0xFFFF],
        "final_last_error": [partition.last_error & 0xFFFF],
        "rx_bits_unheld": [0],
    }

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

END = float("inf")


def sample_time(rtl, model, index):
    return index // 4 + 0.5


def strobe_time(rtl, model, index):
    return index


def symbol_time(key, offset):
    def timing(rtl, model, index):
        symbols = [side[key][index] for side in (rtl, model) if index < len(side.get(key, []))]
        return min(symbols) + offset if symbols else END
    return timing


def end_time(rtl, model, index):
    return END


# Each group: key, label, element name, hexadecimal digits, time of an element
# in strobe intervals, so that the earliest mismatch can be named.
GROUPS = [
    ("x", "receive samples x[n]", "symbol", 0, strobe_time),
    ("samples", "transmit samples", "sample", 0, sample_time),
    ("rx_symbol", "rx_bits symbol index", "nibble", 0, symbol_time("rx_symbol", 0.6)),
    ("rx_nibble", "rx_bits nibbles", "nibble", 0, symbol_time("rx_symbol", 0.6)),
    ("ted_symbol", "ted_valid symbol index", "value", 0, symbol_time("ted_symbol", 0.1)),
    ("ted_value", "ted_value", "value", 0, symbol_time("ted_symbol", 0.1)),
    ("echo_words", "echo coefficients", "word", 8, end_time),
    ("fbf_words", "DFE words", "word", 8, end_time),
    ("precoder_words", "precoder words", "word", 8, end_time),
    ("ffe_words", "FFE words", "word", 8, end_time),
]
REGISTERS = [
    "reset_id", "reset_status", "reset_mu", "reset_lock_threshold", "reset_error_level",
    "final_control", "final_status", "final_symbol_cycles", "final_overrun",
    "final_error_level", "final_symbol_count", "final_last_error",
]
COUNTS = ["rx_bits_unheld"]


def shown(value, width):
    if value is None:
        return "none"
    return "0x%0*x" % (width, value) if width else str(value)


def compare(rtl, model):
    """Rows of label, count, mismatches, first mismatch and its time."""
    rows = []
    for key, label, element, width, timing in GROUPS:
        got = rtl.get(key, [])
        expected = model[key]
        length = max(len(got), len(expected))
        differ = [index for index in range(length)
                  if index >= len(got) or index >= len(expected) or got[index] != expected[index]]
        first, when = None, END
        if differ:
            index = differ[0]
            first = "%s %d: RTL %s, model %s" % (
                element, index,
                shown(got[index] if index < len(got) else None, width),
                shown(expected[index] if index < len(expected) else None, width))
            when = timing(rtl, model, index)
        rows.append((label, len(expected), len(differ), first, when))
    for key, width in [(key, 4) for key in REGISTERS] + [(key, 0) for key in COUNTS]:
        got = rtl.get(key, [None])[0]
        expected = model[key][0]
        first = None if got == expected else "RTL %s, model %s" % (shown(got, width), shown(expected, width))
        rows.append((key, 1, int(first is not None), first, END))
    return rows


def report(case, rtl, model, elapsed_rtl, elapsed_model):
    rows = compare(rtl, model)
    print("%s: %d symbols, %s side, CONTROL 0x%02x, MU 0x%04x, %d cycles, RTL %.1f s, model %.1f s"
          % (case.name, case.symbols, "customer" if case.customer else "network", case.control,
             case.mu, rtl["run_cycles"][0], elapsed_rtl, elapsed_model))
    for label, count, mismatches, first, _ in rows:
        text = "  %-26s %6d  %s" % (label, count, "FAIL" if mismatches else "pass")
        if mismatches:
            text += "  %d differ, first at %s" % (mismatches, first)
        print(text)
    failed = [row for row in rows if row[2]]
    if not failed:
        return None
    label, _, _, first, when = min(failed, key=lambda row: row[4])
    place = "end of run" if when == END else "strobe interval %d" % int(when)
    return "%s, %s (%s)" % (label, first, place)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Compares the partition RTL with the reference model")
    parser.add_argument("runs", nargs="*", metavar="RUN",
                        help="%s (default: %s)" % (", ".join(RUNS), ", ".join(DEFAULT_RUNS)))
    parser.add_argument("--build", default=DEFAULT_BUILD, help="build folder")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs, at most 4")
    parser.add_argument("--model-on-rtl-input", action="store_true",
                        help="drive the model with the receive samples that the RTL got")
    parser.add_argument("--fault-echo-step", action="store_true",
                        help="run the model with mu_echo one larger, to see the check fail")
    parser.add_argument("--fault", choices=sorted(FAULTS), help="plant a fault in a copy of the RTL")
    options = parser.parse_args(arguments)
    runs = options.runs or list(DEFAULT_RUNS)
    for name in runs:
        if name not in RUNS:
            parser.error("unknown run %s" % name)
    jobs = max(1, min(options.jobs, 4))
    folder = os.path.abspath(options.build)
    if options.fault:
        folder = os.path.join(folder, options.fault)

    start = time.time()
    binary, elapsed = build(folder, jobs, options.fault)
    print("Verilator build: %s" % ("%.1f s" % elapsed if elapsed else "up to date"))

    passed = True
    summary = []
    for name in runs:
        case = Case(name)
        rtl, elapsed_rtl = run_rtl(binary, case, folder)
        if rtl is None:
            print("%s: FAIL, the RTL run did not finish" % name)
            passed = False
            summary.append((name, "RTL run failed"))
            continue
        model_start = time.time()
        model = run_model(case, rtl["x"] if options.model_on_rtl_input else None,
                          options.fault_echo_step)
        first = report(case, rtl, model, elapsed_rtl, time.time() - model_start)
        if first:
            passed = False
            summary.append((name, first))

    print("Total %.1f s" % (time.time() - start))
    if passed:
        print("PASS: RTL and model agree bit for bit on %s" % ", ".join(runs))
        return 0
    for name, first in summary:
        print("FAIL: %s: first mismatch in %s" % (name, first))
    return 1


if __name__ == "__main__":
    sys.exit(main())
