#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run.py    Memory BIST runs with planted SRAM faults
# -----------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
DEFAULT_BUILD = os.path.join(ROOT, "build", "mbist")

# -----------------------------------------------------------------------------
# Expected length
# -----------------------------------------------------------------------------

WORDS = 256

# March C- operations per address: {w0} up(r0,w1) up(r1,w0) down(r0,w1)
# down(r1,w0) {r0}, one operation a cycle, port A and then port B.
MARCH_ELEMENTS = (1, 2, 2, 2, 2, 1)
PORT_OPERATIONS = WORDS * sum(MARCH_ELEMENTS)
MARCH_CYCLES = 2 * PORT_OPERATIONS

# Partition engine, from the edge that takes mbist_start to the first edge
# that sees mbist_done. The sequencer of an idle partition registers stopped
# one cycle after stop_req, and its clear pass writes one word a cycle.
ENGINE_STOP = 2
ENGINE_ENTER = 2
ENGINE_LEAVE = 4
ENGINE_CLEAR = WORDS + 1
ENGINE_CYCLES = ENGINE_STOP + ENGINE_ENTER + MARCH_CYCLES + ENGINE_LEAVE + ENGINE_CLEAR + 1

# Controller, from the edge that takes start to the first edge that sees done.
# Each register between the controller and an engine adds one cycle: the
# start register, the northeast stage both ways, the return register and the
# rising-edge detector.
START_REGISTERS = {"n0": 2, "n1": 1, "c0": 2, "c1": 1}
RETURN_REGISTERS = {"n0": 3, "n1": 2, "c0": 3, "c1": 2}
PARTITION_PATH = max(START_REGISTERS[name] + ENGINE_CYCLES - 1 + RETURN_REGISTERS[name]
                     for name in START_REGISTERS) + 1

# The buffer path: three quiet cycles, the march, four to leave, the clear
# through two registers, the clear pass, the return register and the step
# to FINISH.
BUFFER_PATH = 3 + MARCH_CYCLES + 4 + 2 + WORDS + 1 + 1 + 1
TOP_CYCLES = max(PARTITION_PATH, BUFFER_PATH) + 1

# -----------------------------------------------------------------------------
# Fault catalogue
# -----------------------------------------------------------------------------

ENGINES = ("n0", "n1", "c0", "c1")
BUFFERS = ("jb0", "jb1", "jb2", "jb3")
FAIL_BIT = {name: index for index, name in enumerate(ENGINES + BUFFERS)}
PARTITION_MEMORIES = (("echo_coef", 32), ("echo_hist", 16), ("fbf_coef", 32))

# With solid backgrounds every bit of a word is written to the same value, so
# an intra-word coupling that forces the victim to the value being written
# never shows.
SOLID_BACKGROUND = "solid data backgrounds write the victim to the forced value in the same write"


class Fault:
    def __init__(self, name, kind, port, word=0, bit=0, other_word=0, other_bit=0, rise=1, value=0,
                 miss=None):
        self.name = name
        self.kind = kind
        self.port = port
        self.word = word
        self.bit = bit
        self.other_word = other_word
        self.other_bit = other_bit
        self.rise = rise
        self.value = value
        self.miss = miss

    def arguments(self):
        return ["+fault_kind=%s" % self.kind, "+fault_port=%s" % self.port,
                "+fault_word=%d" % self.word, "+fault_bit=%d" % self.bit,
                "+fault_other_word=%d" % self.other_word, "+fault_other_bit=%d" % self.other_bit,
                "+fault_rise=%d" % self.rise, "+fault_value=%d" % self.value]


def faults(width):
    top = width - 1
    middle = width // 2
    result = [
        Fault("stuck0-cell", "stuck0", "cell", 0x5A, top),
        Fault("stuck1-cell", "stuck1", "cell", 0xA5, 0),
        Fault("stuck0-a", "stuck0", "a", bit=5),
        Fault("stuck1-a", "stuck1", "a", bit=middle),
        Fault("stuck0-b", "stuck0", "b", bit=top),
        Fault("stuck1-b", "stuck1", "b", bit=1),
        Fault("inversion-cell", "inversion", "cell", 0x31, 2, 0x30, 2),
        Fault("inversion-a", "inversion", "a", 0x17, 1, 0xC4, 7),
        Fault("inversion-b", "inversion", "b", 0xC4, 7, 0x17, 1),
        Fault("alias-a", "alias", "a", 0x00, 0, 0xFF),
        Fault("alias-b", "alias", "b", 0x80, 0, 0x7F),
    ]
    for port in ("a", "b"):
        for rise, value, victim, aggressor in ((1, 1, 0x21, 0x20), (1, 0, 0x20, 0x21),
                                               (0, 1, 0xE0, 0xE1), (0, 0, 0xE1, 0xE0)):
            result.append(Fault("idempotent-%s%d-%s" % ("rise" if rise else "fall", value, port),
                                "idempotent", port, victim, 3, aggressor, 11 % width, rise, value))
    for rise, value in ((1, 0), (0, 1), (1, 1), (0, 0)):
        masked = rise == value
        result.append(Fault("intra-word-%s%d" % ("rise" if rise else "fall", value), "idempotent", "cell",
                            0x42, 4, 0x42, 0, rise, value, SOLID_BACKGROUND if masked else None))
    return result


class Case:
    def __init__(self, name, memory=None, path=None, engine=None, fault=None):
        self.name = name
        self.memory = memory
        self.path = path
        self.engine = engine
        self.fault = fault

    @property
    def miss(self):
        return self.fault.miss if self.fault else None

    def arguments(self):
        if not self.fault:
            return []
        return ["+fault_memory=%s" % self.path] + self.fault.arguments()

    def expected_port(self):
        return "a" if self.fault.port == "cell" else self.fault.port


def catalogue():
    """The fault-free run, then every fault in each partition SRAM and in a
    jitter-buffer SRAM. The engine or buffer rotates with the fault, so every
    bit of fails is seen."""
    cases = [Case("none")]
    for memory_index, (memory, width) in enumerate(PARTITION_MEMORIES):
        for fault_index, fault in enumerate(faults(width)):
            engine = ENGINES[(fault_index + memory_index) % len(ENGINES)]
            cases.append(Case("%s-%s-%s" % (engine, memory, fault.name), memory,
                              "u_%s.u_%s_ram." % (engine, memory), engine, fault))
    for fault_index, fault in enumerate(faults(16)):
        buffer = BUFFERS[fault_index % len(BUFFERS)]
        cases.append(Case("%s-%s" % (buffer, fault.name), "jitter", "u_%s.u_buffer.u_ram." % buffer,
                          buffer, fault))
    return cases

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

RTL = [
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_2p_256x32.sv",
    "rtl/common/sram_2p_256x16.sv",
    "rtl/trx/symbol_sequencer.sv",
    "rtl/trx/trx_mbist.sv",
    "rtl/top/mbist_ctrl.sv",
    "rtl/top/jitter_buffer.sv",
    "rtl/top/bist_stage.sv",
]
BENCH = [
    "tests/scan/sg13g2_slgcp_1.v",
    "tests/mbist/sram_fault_core.sv",
    "tests/mbist/RM_IHPSG13_2P_256x32_c2_bm_bist.sv",
    "tests/mbist/RM_IHPSG13_2P_256x16_c2_bm_bist.sv",
    "tests/mbist/partition_bist.sv",
    "tests/mbist/buffer_bist.sv",
    "tests/mbist/mbist_tb.sv",
]

# Planted faults, each a set of edits to copies of the engines
FAULTS = {
    # Compares disabled in both engines
    "broken-compare": {
        "rtl/trx/trx_mbist.sv": [
            ("if ((compare_a && mismatch_a) || (compare_b && mismatch_b)) begin", "if (1'b0) begin"),
        ],
        "rtl/top/jitter_buffer.sv": [
            ("bist_mismatch <= (compare_a && (a_dout_q != {16{expected}})) ||",
             "bist_mismatch <= 1'b0 && ((compare_a && (a_dout_q != {16{expected}})) ||"),
            ("(compare_b && (b_dout_q != {16{expected}}));",
             "(compare_b && (b_dout_q != {16{expected}})));"),
        ],
    },
    # Partition engine's data register inverted, reset value included. Writes
    # and compares flip together, so only the pin check sees it.
    "inverted-background": {
        "rtl/trx/trx_mbist.sv": [
            ("data_value  <= 1'b0;", "data_value  <= 1'b1;"),
            ("data_value  <= access_value;", "data_value  <= ~access_value;"),
        ],
    },
    # Port B write enable of jb3 inverted on its pin register, reset value
    # included. Each port B read then also writes the value it expects, so
    # only a fault that port B alone sees shows it.
    "jb3-port-b-write-inverted": {
        "rtl/top/jitter_buffer.sv": [
            ("    logic        bist_b_wen_pin;\n",
             "    logic        bist_b_wen_pin;\n"
             "    logic        planted = ($sformatf(\"%m\") == \"mbist_tb.u_jb3.u_buffer\");\n"),
            ("bist_b_wen_pin   <= 1'b0;", "bist_b_wen_pin   <= planted;"),
            ("bist_b_wen_pin   <= bist_b_wen;", "bist_b_wen_pin   <= bist_b_wen ^ planted;"),
        ],
    },
    # Partition engine clocked in every cycle. Its registers hold their IDLE
    # values, so only the edge count of its gated clock sees it.
    "engine-clock-on": {
        "rtl/trx/trx_mbist.sv": [
            (".enable      (mbist_start | bist_busy),", ".enable      (1'b1),"),
        ],
    },
    # The sign-off's surviving mutant of the read capture: port A reads never
    # captured, so only port B is compared. Faults of port A's read path go
    # unflagged, and a cell fault is first seen on port B.
    "port-a-capture-off": {
        "rtl/trx/trx_mbist.sv": [
            ("capture_a     <= men_a & ren;", "capture_a     <= men_a & 1'b0;"),
        ],
    },
}


def sources(folder, fault):
    edits = FAULTS[fault] if fault else {}
    paths = []
    for name in RTL + BENCH:
        path = os.path.join(ROOT, name)
        if not os.path.isfile(path):
            raise SystemExit("FAIL: missing source %s" % path)
        if name in edits:
            with open(path) as handle:
                text = handle.read()
            for old, new in edits[name]:
                if text.count(old) != 1:
                    raise SystemExit("FAIL: %s holds %d copies of the line that fault %s edits"
                                     % (name, text.count(old), fault))
                text = text.replace(old, new)
            path = os.path.join(folder, fault + "_" + os.path.basename(name))
            os.makedirs(folder, exist_ok=True)
            with open(path, "w") as handle:
                handle.write(text)
        paths.append(path)
    return paths


def build(folder, jobs, fault=None):
    files = sources(folder, fault)
    objects = os.path.join(folder, "obj")
    binary = os.path.join(objects, "mbist_tb")
    command = [
        "verilator", "--binary", "--timing", "-j", str(jobs), "--top-module", "mbist_tb", "--assert",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-INITIALDLY",
        "-CFLAGS", "-O1", "-Mdir", objects, "-o", "mbist_tb",
    ] + files

    digest = hashlib.sha256(" ".join(command).encode())
    for path in files:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(folder, "stamp")
    if os.path.isfile(binary) and os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read() == digest.hexdigest():
                return binary, 0.0

    os.makedirs(folder, exist_ok=True)
    start = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                cwd=ROOT)
    except FileNotFoundError:
        raise SystemExit("FAIL: the simulator (verilator) is not on PATH")
    with open(os.path.join(folder, "build.log"), "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0 or not os.path.isfile(binary):
        print(result.stdout[-4000:])
        raise SystemExit("FAIL: the BIST bench did not build, see %s" % os.path.join(folder, "build.log"))
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    return binary, time.time() - start

# -----------------------------------------------------------------------------
# Run and check
# -----------------------------------------------------------------------------


class RunError(Exception):
    pass


FIELD = re.compile(r"(\w+)=(\S+)")


def simulate(binary, case):
    command = [binary] + case.arguments()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=60)
    except subprocess.TimeoutExpired:
        raise RunError("%s: the simulation ran past 60 s" % case.name)
    output = result.stdout
    if result.returncode != 0:
        raise RunError("%s: the simulation exited with %d\n%s" % (case.name, result.returncode, output[-3000:]))

    run = {"faults": [], "engines": {}, "buffers": {}}
    for text in output.splitlines():
        words = text.split()
        if not words:
            continue
        fields = dict(FIELD.findall(text))
        if words[0] == "FAULT":
            run["faults"].append(words[1])
        elif words[0] == "RESULT":
            run["result"] = fields
        elif words[0] == "ENGINE":
            run["engines"][words[1]] = fields
        elif words[0] == "BUFFER":
            run["buffers"][words[1]] = fields
    if "result" not in run or len(run["engines"]) != 4 or len(run["buffers"]) != 4:
        raise RunError("%s: no complete result in the output\n%s" % (case.name, output[-3000:]))
    return run


def problems(case, run):
    """Every way in which the run differs from what the case expects."""
    found = []

    def expect(label, got, wanted):
        if str(got) != str(wanted):
            found.append("%s is %s, expected %s" % (label, got, wanted))

    result = run["result"]
    faulty = case.engine
    expect("planted faults", len(run["faults"]), 1 if case.fault else 0)
    expect("done", result["done"], 1)
    expect("busy", result["busy"], 0)
    expect("jb_ready", result["jb_ready"], 1)
    expect("fail", result["fail"], 1 if faulty else 0)
    expect("fails", result["fails"], "0x%02x" % ((1 << FAIL_BIT[faulty]) if faulty else 0))
    expect("controller cycles", int(result["finish"]) - int(result["start"]), TOP_CYCLES)
    expect("controller operations on port A", result["operations_a"], PORT_OPERATIONS)
    expect("controller operations on port B", result["operations_b"], PORT_OPERATIONS)

    for name, engine in run["engines"].items():
        expect("%s start delay" % name, int(engine["start"]) - int(result["start"]), START_REGISTERS[name])
        expect("%s cycles" % name, int(engine["done"]) - int(engine["start"]), ENGINE_CYCLES)
        expect("%s operations on port A" % name, engine["operations_a"], PORT_OPERATIONS)
        expect("%s operations on port B" % name, engine["operations_b"], PORT_OPERATIONS)
        expect("%s March pattern errors" % name, engine["pattern"], 0)
        expect("%s engine clock edges while busy" % name, engine["busy_clock"], ENGINE_CYCLES)
        expect("%s engine clock edges while idle" % name, engine["idle_clock"], 0)
        expect("%s fail" % name, engine["fail"], int(name == faulty))
        if name == faulty:
            expect("%s first mismatch port" % name, engine["port"], case.expected_port())
            expect("%s first mismatch memory" % name, engine["memory"], case.memory)
        else:
            expect("%s first mismatch" % name, engine["mismatch"], -1)

    for name, buffer in run["buffers"].items():
        expect("%s operations on port A" % name, buffer["operations_a"], PORT_OPERATIONS)
        expect("%s operations on port B" % name, buffer["operations_b"], PORT_OPERATIONS)
        if name == faulty:
            if int(buffer["pulses"]) == 0:
                found.append("%s returned no mismatch pulse" % name)
            expect("%s first mismatch port" % name, buffer["port"], case.expected_port())
        else:
            expect("%s mismatch pulses" % name, buffer["pulses"], 0)
    return found


def detection(case, run):
    """Flag and place of the first mismatch, for the table."""
    result = run["result"]
    text = "fail=%s fails=%s" % (result["fail"], result["fails"])
    if case.engine in run["engines"]:
        engine = run["engines"][case.engine]
        if int(engine["mismatch"]) >= 0:
            text += "  %s %s port %s, cycle %d" % (case.engine, engine["memory"], engine["port"],
                                                    int(engine["mismatch"]) - int(result["start"]))
    elif case.engine in run["buffers"]:
        buffer = run["buffers"][case.engine]
        if int(buffer["mismatch"]) >= 0:
            text += "  %s port %s, cycle %d" % (case.engine, buffer["port"],
                                                 int(buffer["mismatch"]) - int(result["start"]))
    return text

# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------


def main(arguments=None):
    cases = catalogue()
    names = [case.name for case in cases]
    parser = argparse.ArgumentParser(description="Runs memory BIST with planted SRAM faults")
    parser.add_argument("cases", nargs="*", metavar="CASE", help="cases to run (default: all)")
    parser.add_argument("--list", action="store_true", help="list the cases and stop")
    parser.add_argument("--build", default=DEFAULT_BUILD, help="build folder")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs, at most 2")
    parser.add_argument("--fault", choices=sorted(FAULTS), help="plant a fault in copies of the engines")
    options = parser.parse_args(arguments)
    if options.list:
        print("\n".join(names))
        return 0
    for name in options.cases:
        if name not in names:
            parser.error("unknown case %s" % name)
    selected = [case for case in cases if not options.cases or case.name in options.cases]

    start = time.time()
    folder = os.path.abspath(options.build)
    if options.fault:
        folder = os.path.join(folder, options.fault)
    binary, elapsed = build(folder, max(1, min(options.jobs, 2)), options.fault)
    print("Build: %s" % ("%.1f s" % elapsed if elapsed else "up to date"))
    print("Expected cycles: engine %d, controller %d, %d operations a port"
          % (ENGINE_CYCLES, TOP_CYCLES, PORT_OPERATIONS))

    failed = []
    misses = []
    for case in selected:
        try:
            run = simulate(binary, case)
        except RunError as error:
            print("%-40s ERROR  %s" % (case.name, error))
            failed.append(case.name)
            continue
        found = problems(case, run)
        if case.miss and found:
            verdict = "MISS"
            misses.append(case.name)
        elif case.miss:
            verdict = "FAIL"
            found = ["detected, so it is no longer a known miss"]
            failed.append(case.name)
        elif found:
            verdict = "FAIL"
            failed.append(case.name)
        else:
            verdict = "pass"
        print("%-40s %-5s %s" % (case.name, verdict, detection(case, run)))
        for text in found:
            print("%40s       %s" % ("", text))
        if case.miss and verdict == "MISS":
            print("%40s       known miss: %s" % ("", case.miss))

    print("Total %.1f s, %d cases, %d known misses" % (time.time() - start, len(selected), len(misses)))
    if failed:
        print("FAIL: %s" % ", ".join(failed))
        return 1
    print("PASS: every planted fault detected and flagged in its own fail bit, apart from %d known misses"
          % len(misses))
    return 0


if __name__ == "__main__":
    sys.exit(main())
