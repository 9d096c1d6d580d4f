#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# coef160.py    Coefficient access against the symbol work at 160 MHz
# -----------------------------------------------------------------------------

import argparse
import bisect
import copy
import hashlib
import importlib.util
import json
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, ROOT)

from model import trx  # noqa: E402
from model.fixed import wrap  # noqa: E402

# The kit models are found as for the other top-level runs of this folder
SPEC = importlib.util.spec_from_file_location("clock160_run", os.path.join(HERE, "run.py"))
top_run = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(top_run)

DEFAULT_BUILD = os.path.join(ROOT, "build", "clock160", "coef")
BENCH = os.path.join(HERE, "coef160_tb.sv")

# Planted faults: (RTL file, text to change, replacement)
FAULTS = {
    "slot_opens_after_ffe_pass": (
        "rtl/trx/symbol_sequencer.sv",
        "assign host_slot = ~sym_start & ~clear_active & ~stopped & (~running | work_end);",
        "assign host_slot = ~sym_start & ~clear_active & ~stopped & (~running | work_end | ~busy_ffe);",
    ),
    "tap_0_copy_not_written": (
        "rtl/trx/echo_canceller.sv",
        "assign tap_0_host_write = host_grant & coef_we & (coef_addr == 8'd0);",
        "assign tap_0_host_write = host_grant & coef_we & (coef_addr == 8'd1);",
    ),
    "write_loses_low_half": (
        "rtl/trx/trx_regs.sv",
        "coef_wdata  <= {request_wdata, holding[15:0]};",
        "coef_wdata  <= {request_wdata, 16'd0};",
    ),
}

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------


def sources(folder, fault):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    files = [os.path.join(ROOT, path) for path in design["files"]]
    if fault:
        name, old, new = FAULTS[fault]
        original = os.path.join(ROOT, name)
        with open(original) as handle:
            text = handle.read()
        if text.count(old) != 1:
            raise SystemExit("FAIL: fault %s matches %d places in %s" % (fault, text.count(old), name))
        os.makedirs(folder, exist_ok=True)
        changed = os.path.join(folder, os.path.basename(name))
        with open(changed, "w") as handle:
            handle.write(text.replace(old, new))
        files = [changed if path == original else path for path in files]
    return top_run.kit_sources() + files + [os.path.join(ROOT, "tb", "itacare_tb_pkg.sv"), BENCH]


def build(folder, fault, jobs):
    files = sources(folder, fault)
    objects = os.path.join(folder, "obj")
    binary = os.path.join(objects, "coef160_tb")
    command = [
        "verilator", "--binary", "--timing", "-j", str(jobs), "--top-module", "coef160_tb",
        "+define+FUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-SPECIFYIGN",
        "-CFLAGS", "-O1", "-Mdir", objects, "-o", "coef160_tb",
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
    start = time.time()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(folder, "build.log"), "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0 or not os.path.isfile(binary):
        print(result.stdout[-4000:])
        raise SystemExit("FAIL: the coefficient access bench did not build, see %s"
                         % os.path.join(folder, "build.log"))
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    print("built in %.0f s" % (time.time() - start))
    return binary


# -----------------------------------------------------------------------------
# Specification figures
# -----------------------------------------------------------------------------

PARTS = ("n0", "n1", "c0", "c1")
CUSTOMER = (False, False, True, True)
FBF_TAPS = 80

# Cycle of the schedule at which the host slot opens, and the least cycles
# from a request on the register bus to its acknowledge
SLOT_OPENS = 95
ACK_LEAST = 2

# Transmit nibbles are all ones while frame_enable is 0
IDLE_NIBBLE = 0xF

ADDR_ID = 0x000
ADDR_CONTROL = 0x001
ADDR_STATUS = 0x002
ADDR_MU = 0x003
ADDR_SYMBOL_CYCLES = 0x004
ADDR_OVERRUN = 0x005
ADDR_ERROR_LEVEL = 0x007
ADDR_COEF_SELECT = 0x008
ADDR_COEF_LOW = 0x009
ADDR_COEF_HIGH = 0x00A
ADDR_SYMBOL_COUNT = 0x00B
ADDR_LAST_ERROR = 0x00C

MEMORY_NAMES = ("echo", "feedback", "FFE", "none")

# Host handshake allowances. The host side registers host_req once and then
# raises its request, which passes a two-stage synchronizer and up to six
# registers of the northeast bus before the partition (REQUEST_CYCLES). The
# acknowledge returns through three registers of the register file and a
# two-stage synchronizer with the host_ack register (RETURN_NS), and the
# request's fall makes the same round trip (RELEASE_EDGES).
CORE_NS = 6.25
HOST_NS = 40.0
CORE_START_NS = 3.125
HOST_START_NS = 3.425
REQUEST_CYCLES = 2 * 40.0 / CORE_NS + 3 + 1 + 6
RETURN_NS = 3 * CORE_NS + 4 * HOST_NS
RELEASE_EDGES = 8

# A timed access leaves both slots alike when its word's update in that
# symbol is zero, as when e[n-1] is zero. Few may, since each trial word
# adapts in every symbol.
UNDETERMINED_SHARE = 0.05

# -----------------------------------------------------------------------------
# Bench output
# -----------------------------------------------------------------------------


class Access:
    __slots__ = ("part", "index", "request", "ack", "we", "addr", "wdata", "rdata", "host", "trial")

    def __init__(self, part, index, request, we, addr, wdata):
        self.part, self.index, self.request = part, index, request
        self.we, self.addr, self.wdata = we, addr, wdata
        self.ack, self.rdata, self.host, self.trial = None, None, None, None

    def memory_access(self):
        return (self.addr == ADDR_COEF_LOW and not self.we) or (self.addr == ADDR_COEF_HIGH and self.we)


class Run:
    def __init__(self, lines):
        self.strobes = [[] for _ in PARTS]
        self.accesses = [[] for _ in PARTS]
        self.samples = [[] for _ in PARTS]
        self.hosts = []
        self.trials = []
        self.crossing = {}
        self.rx_delay = None
        self.loop_timing = None
        self.bench_errors = []
        self.finished = False
        host_counts = [0] * 4
        open_request = [None] * 4
        for text in lines:
            words = text.split()
            if not words:
                continue
            key, values = words[0], words[1:]
            if key == "STROBE":
                part, cycle, x = (int(value) for value in values)
                self.strobes[part].append((cycle, x))
            elif key == "REQ":
                part, cycle, we, addr, wdata = (int(value) for value in values)
                access = Access(part, len(self.accesses[part]), cycle, we, addr, wdata)
                self.accesses[part].append(access)
                open_request[part] = access
            elif key == "ACK":
                part, cycle, rdata = (int(value) for value in values)
                access = open_request[part]
                if access is None:
                    self.bench_errors.append("%s acknowledge in cycle %d with no request" % (PARTS[part], cycle))
                else:
                    access.ack, access.rdata = cycle, rdata
                    open_request[part] = None
            elif key == "TX":
                part, _, sample = (int(value) for value in values)
                self.samples[part].append(sample)
            elif key == "HOST":
                index, we, addr, wdata, rdata, raise_edge, phase, ack, done = (int(value) for value in values)
                host = dict(index=index, we=we, addr=addr, wdata=wdata, rdata=rdata, raise_edge=raise_edge,
                            phase=phase, ack=ack, done=done)
                self.hosts.append(host)
                level = addr >> 12
                if 1 <= level <= 4:
                    host["part"] = level - 1
                    host["order"] = host_counts[level - 1]
                    host_counts[level - 1] += 1
            elif key == "TRIAL":
                index, part, we, register, target, phase, edge, zero = (int(value) for value in values)
                self.trials.append(dict(index=index, part=part, we=we, register=register, target=target,
                                        phase=phase, edge=edge, zero=zero, order=host_counts[part]))
            elif key == "CROSSING":
                part, phase, cycles = (int(value) for value in values)
                self.crossing[(part, phase)] = cycles
            elif key == "RX_DELAY":
                self.rx_delay = int(values[0])
            elif key == "LOOP_TIMING":
                self.loop_timing = int(values[0], 16)
            elif key == "ERROR":
                self.bench_errors.append(" ".join(values[1:]) + " (cycle %s)" % values[0])
            elif key == "COEF160" and values[:1] == ["END"]:
                self.finished = True

# -----------------------------------------------------------------------------
# Placement of an access in the symbol schedule
# -----------------------------------------------------------------------------


def legal_gaps(zeros, request, ack, slot_opens):
    """Gaps in which an access from request to ack can have been served.

    Gap g lies between the work of symbol g - 1 and that of symbol g, from
    cycle slot_opens of symbol g - 1 to cycle 0 of symbol g. Cycle 0 is
    counted in for a request that arrived before it, because no memory read
    is issued in cycle 0, but a request that arrives in cycle 0 meets the
    work.
    """
    gaps = []
    first = max(0, bisect.bisect_left(zeros, request) - 1)
    last = bisect.bisect_right(zeros, ack) + 1
    for gap in range(first, min(last, len(zeros)) + 1):
        low = zeros[gap - 1] + slot_opens if gap > 0 else float("-inf")
        high = zeros[gap] if gap < len(zeros) else float("inf")
        if request < high and max(low, request) <= min(high, ack):
            gaps.append(gap)
    return gaps


def position(zeros, cycle):
    """Symbol whose schedule holds the cycle, and the cycle in it."""
    symbol = bisect.bisect_right(zeros, cycle) - 1
    if symbol < 0:
        return None, None
    return symbol, cycle - zeros[symbol]

# -----------------------------------------------------------------------------
# Model of one partition with its register view
# -----------------------------------------------------------------------------


def signed(value, bits):
    return wrap(value & ((1 << bits) - 1), bits)


class Branch:
    """The model after one choice of slot for every access so far."""

    def __init__(self, customer):
        self.model = trx.Partition(customer=customer, fbf_taps=FBF_TAPS)
        self.steps = 0
        self.select = 0
        self.holding = 0
        self.spare = {}
        self.values = []
        self.choices = {}

    def clone(self):
        return copy.deepcopy(self)

    def advance(self, steps, strobes):
        while self.steps < steps:
            record = self.model.step(strobes[self.steps][1], IDLE_NIBBLE)
            self.values.append(record.value)
            self.steps += 1

    def signature(self):
        model = self.model
        arrays = (model.ffe, model.line, model.echo, model.history, model.dfe, model.decisions, model.precoder)
        return (self.steps, self.select, self.holding, tuple(sorted(self.spare.items())),
                b"".join(array.tobytes() for array in arrays),
                model.pointer, model.echo_replica, model.partial_sum, model.feedback_sum, model.last_error,
                model.last_y, model.last_d, model.error_level, model.control, model.mu)

    def word(self, memory, index):
        model = self.model
        if memory == 0 and index < trx.ECHO_TAPS:
            return int(model.echo[index]) & 0xFFFFFFFF
        if memory == 1 and index <= FBF_TAPS:
            return ((int(model.dfe[index]) & 0x3FFFFFF) << 6) | (int(model.decisions[index]) & 0x3F)
        if memory == 1 and trx.PRECODER_BASE <= index < trx.PRECODER_BASE + FBF_TAPS:
            return int(model.precoder[index - trx.PRECODER_BASE]) & 0xFFFFFFFF
        if memory == 2:
            return (int(model.ffe[index]) & 0xFFFFFF) << 8 if index < trx.FFE_TAPS else 0
        if memory == 3:
            return 0
        return self.spare.get((memory, index), 0)

    def store(self, memory, index, value):
        model = self.model
        if memory == 0 and index < trx.ECHO_TAPS:
            model.echo[index] = signed(value, 32)
        elif memory == 1 and index <= FBF_TAPS:
            model.dfe[index] = signed(value >> 6, 26)
            model.decisions[index] = signed(value, 6)
        elif memory == 1 and trx.PRECODER_BASE <= index < trx.PRECODER_BASE + FBF_TAPS:
            model.precoder[index - trx.PRECODER_BASE] = signed(value, 32)
        elif memory == 2:
            if index < trx.FFE_TAPS:
                model.ffe[index] = signed(value >> 8, 24)
        elif memory != 3:
            self.spare[(memory, index)] = value

    def register(self, address):
        """Value of a register that no memory holds, or None if not modelled."""
        model = self.model
        values = {
            ADDR_ID: 0x7258,
            ADDR_CONTROL: model.control,
            ADDR_MU: model.mu,
            ADDR_SYMBOL_CYCLES: 95 if self.steps else 0,
            ADDR_OVERRUN: 0,
            ADDR_ERROR_LEVEL: model.error_level & 0xFFFF,
            ADDR_COEF_SELECT: self.select,
            ADDR_SYMBOL_COUNT: model.symbol_count & 0xFFFF,
            ADDR_LAST_ERROR: model.last_error & 0xFFFF,
        }
        return values.get(address)

# -----------------------------------------------------------------------------
# Checks of one partition
# -----------------------------------------------------------------------------


class PartitionCheck:
    def __init__(self, run, part, slot_opens, failures):
        self.run = run
        self.part = part
        self.name = PARTS[part]
        self.slot_opens = slot_opens
        self.failures = failures
        self.strobes = run.strobes[part]
        self.zeros = [cycle + 1 for cycle, _ in self.strobes]
        self.accesses = run.accesses[part]
        self.outcomes = {}
        self.undetermined = set()
        self.figures = dict(memory=0, plain=0, in_work=0, in_slot=0, unchecked_reads=0, branches=1,
                            longest_wait=0, longest_plain=0)

    def fail(self, text):
        self.failures.append("%s: %s" % (self.name, text))

    def check_bus(self):
        for access in self.accesses:
            if access.ack is None:
                self.fail("request of %03x in cycle %d never acknowledged" % (access.addr, access.request))
                continue
            if access.ack - access.request < ACK_LEAST:
                self.fail("request of %03x in cycle %d acknowledged after %d cycles"
                          % (access.addr, access.request, access.ack - access.request))
            if access.memory_access():
                self.figures["memory"] += 1
                symbol, cycle = position(self.zeros, access.request)
                if symbol is not None and cycle < self.slot_opens:
                    # A request that meets the work waits for the slot that
                    # follows, so it is acknowledged before the next strobe
                    self.figures["in_work"] += 1
                    self.figures["longest_wait"] = max(self.figures["longest_wait"], access.ack - access.request)
                    if symbol + 1 < len(self.zeros) and access.ack >= self.zeros[symbol + 1]:
                        self.fail("%s of %03x in cycle %d of a symbol acknowledged only in cycle %d of the next"
                                  % ("write" if access.we else "read", access.addr, cycle,
                                     access.ack - self.zeros[symbol + 1]))
                else:
                    self.figures["in_slot"] += 1
            else:
                self.figures["plain"] += 1
                self.figures["longest_plain"] = max(self.figures["longest_plain"], access.ack - access.request)

    def replay(self):
        """Runs the model through every strobe and access, and returns the surviving branch."""
        branches = [Branch(CUSTOMER[self.part])]
        reported = 0
        for access in self.accesses:
            if access.ack is None:
                break
            memory, index = branches[0].select >> 8, branches[0].select & 0xFF
            if access.memory_access():
                gaps = legal_gaps(self.zeros, access.request, access.ack, self.slot_opens)
                if not gaps:
                    symbol, cycle = position(self.zeros, access.request)
                    self.fail("%s of %s word %d requested in cycle %d and acknowledged in cycle %d of the work, "
                              "outside every host slot" % ("write" if access.we else "read", MEMORY_NAMES[memory],
                                                           index, cycle, access.ack - self.zeros[symbol]))
                    gaps = [bisect.bisect_right(self.zeros, access.ack)]
                grown = []
                for branch in branches:
                    usable = [gap for gap in gaps if gap >= branch.steps]
                    for number, gap in enumerate(usable):
                        child = branch.clone() if number < len(usable) - 1 else branch
                        child.advance(gap, self.strobes)
                        memory, index = child.select >> 8, child.select & 0xFF
                        if access.we:
                            child.store(memory, index, ((access.wdata & 0xFFFF) << 16) | (child.holding & 0xFFFF))
                        else:
                            child.holding = child.word(memory, index)
                        child.choices[access.index] = gap
                        grown.append(child)
                if not access.we:
                    matching = [branch for branch in grown if branch.holding & 0xFFFF == access.rdata]
                    if not matching:
                        if reported < 8:
                            expected = sorted(set("%04x" % (branch.holding & 0xFFFF) for branch in grown))
                            self.fail("low half of %s word %d read %04x, model %s (request in cycle %s)"
                                      % (MEMORY_NAMES[memory], index, access.rdata, " or ".join(expected),
                                         self.where(access.request)))
                        reported += 1
                        for branch in grown:
                            branch.holding = (branch.holding & 0xFFFF0000) | access.rdata
                        matching = grown
                    grown = matching
                branches = self.distinct(grown)
                continue

            if access.we:
                for branch in branches:
                    if access.addr == ADDR_COEF_SELECT:
                        branch.select = access.wdata & 0x3FF
                    elif access.addr == ADDR_COEF_LOW:
                        branch.holding = (branch.holding & 0xFFFF0000) | access.wdata
                    elif access.addr in (ADDR_CONTROL, ADDR_MU):
                        branch.advance(bisect.bisect_right(self.zeros, access.request), self.strobes)
                        if access.addr == ADDR_CONTROL:
                            branch.model.set_control(access.wdata)
                        else:
                            branch.model.mu = access.wdata
                continue

            # Reads of registers that the work changes are judged only while
            # no symbol is in flight
            if access.addr == ADDR_COEF_HIGH:
                expected = [(branch, branch.holding >> 16) for branch in branches]
            elif access.addr == ADDR_STATUS:
                expected = None
            else:
                quiet = self.quiet(access)
                if not quiet and access.addr not in (ADDR_ID, ADDR_COEF_SELECT, ADDR_MU, ADDR_CONTROL):
                    self.figures["unchecked_reads"] += 1
                    continue
                steps = bisect.bisect_right(self.zeros, access.request)
                expected = []
                for branch in branches:
                    branch.advance(max(steps, branch.steps), self.strobes)
                    expected.append((branch, branch.register(access.addr)))
            if access.addr == ADDR_STATUS:
                branch = branches[0]
                branch.advance(bisect.bisect_right(self.zeros, access.request), self.strobes)
                lock = int(branch.model.lock())
                if self.quiet(access) and access.rdata & 0x1F != lock << 3:
                    self.fail("STATUS reads %04x, model lock %d and no busy, stop or refusal" % (access.rdata, lock))
                continue
            matching = [branch for branch, value in expected if value is None or value == access.rdata]
            if not matching:
                if reported < 8:
                    name = "high half of the holding register" if access.addr == ADDR_COEF_HIGH \
                        else "register %03x" % access.addr
                    self.fail("%s read %04x, model %s (request in cycle %s)"
                              % (name, access.rdata,
                                 " or ".join(sorted(set("%04x" % value for _, value in expected))),
                                 self.where(access.request)))
                reported += 1
            else:
                branches = matching
        self.figures["branches"] = len(branches)
        final = branches[0]
        final.advance(len(self.strobes), self.strobes)
        return final, branches

    def quiet(self, access):
        symbol, cycle = position(self.zeros, access.request)
        if symbol is not None and cycle < self.slot_opens:
            return False
        after = bisect.bisect_right(self.zeros, access.request)
        return after == len(self.zeros) or self.zeros[after] > access.ack + 1

    def where(self, cycle):
        symbol, offset = position(self.zeros, cycle)
        return "%d of symbol %d" % (offset, symbol) if symbol is not None else "%d before the first symbol" % cycle

    def distinct(self, branches):
        """Drops branches that the model cannot tell apart.

        An access whose choices of slot leave the same state cannot be placed
        from the data, and is marked so.
        """
        kept = {}
        for branch in branches:
            signature = branch.signature()
            other = kept.get(signature)
            if other is None:
                kept[signature] = branch
                continue
            for index, gap in branch.choices.items():
                if other.choices.get(index) != gap:
                    self.undetermined.add(index)
        return list(kept.values())

    def check_samples(self, final):
        shaping = trx.ShapingFilter()
        expected = []
        pending = [0, 0, 0, 0]
        for value in final.values:
            expected.extend(pending)
            pending = shaping.enter(value)
        got = self.run.samples[self.part]
        differ = [index for index in range(max(len(got), len(expected)))
                  if index >= len(got) or index >= len(expected) or got[index] != expected[index]]
        if differ:
            first = differ[0]
            self.fail("%d of %d transmit samples differ from the model, first sample %d" % (len(differ),
                                                                                          len(expected), first))
        return len(expected)

    def trial_outcomes(self, branches):
        """Slot of each timed access: 0 before the work of S, 1 after it."""
        for trial in self.run.trials:
            if trial["part"] != self.part:
                continue
            if trial["order"] >= len(self.accesses):
                self.fail("trial %d has no access" % trial["index"])
                continue
            access = self.accesses[trial["order"]]
            landed = access.request - trial["zero"]
            if landed != trial["target"]:
                self.fail("trial %d landed in cycle %d, not %d" % (trial["index"], landed, trial["target"]))
            symbol = bisect.bisect_left(self.zeros, trial["zero"])
            if symbol >= len(self.zeros) or self.zeros[symbol] != trial["zero"]:
                self.fail("trial %d: no strobe opens cycle %d" % (trial["index"], trial["zero"]))
                continue
            choices = set(branch.choices.get(access.index) for branch in branches)
            outcome = None
            if len(choices) == 1 and access.index not in self.undetermined:
                outcome = choices.pop() - symbol
            self.outcomes[trial["index"]] = (landed, outcome)
            trial["access"] = access
            trial["outcome"] = outcome
            trial["landed"] = landed

    def check_host(self):
        for host in self.run.hosts:
            if host.get("part") != self.part:
                continue
            if host["order"] >= len(self.accesses):
                self.fail("host access %d never reached the partition" % host["index"])
                continue
            access = self.accesses[host["order"]]
            access.host = host
            if access.ack is None:
                continue
            if access.addr != host["addr"] & 0x3FF or access.we != host["we"]:
                self.fail("host access %d arrived as %s of %03x" % (host["index"], "write" if access.we else "read",
                                                                     access.addr))
            if not host["we"] and host["rdata"] != access.rdata:
                self.fail("host read %d of %03x returned %08x, the partition answered %04x"
                          % (host["index"], access.addr, host["rdata"], access.rdata))
            raise_cycle = int(((HOST_START_NS + (host["raise_edge"] - 1) * HOST_NS) - CORE_START_NS) // CORE_NS) + 1
            request = access.request - raise_cycle
            back = (HOST_START_NS + (host["ack"] - 1) * HOST_NS) - (CORE_START_NS + access.ack * CORE_NS)
            release = host["done"] - host["ack"]
            self.figures["request_most"] = max(self.figures.get("request_most", 0), request)
            self.figures["return_most"] = max(self.figures.get("return_most", 0), back)
            self.figures["release_most"] = max(self.figures.get("release_most", 0), release)
            self.figures["host_most"] = max(self.figures.get("host_most", 0), host["ack"] - host["raise_edge"])
            if request > REQUEST_CYCLES:
                self.fail("host access %d reached the partition %d cycles after its host edge" % (host["index"],
                                                                                                 request))
            if back > RETURN_NS:
                self.fail("host access %d shown %.1f ns after the partition's acknowledge" % (host["index"], back))
            if release > RELEASE_EDGES:
                self.fail("host access %d: host_ack fell %d host cycles after host_req" % (host["index"], release))

# -----------------------------------------------------------------------------
# Checks across partitions
# -----------------------------------------------------------------------------


def trial_groups(run, selections):
    """Trials keyed by kind, memory and word, then by target and partition."""
    groups = {}
    for trial in run.trials:
        if "outcome" not in trial:
            continue
        select = selections.get((trial["part"], trial["index"]))
        key = ("write" if trial["we"] else "read", select >> 8, select & 0xFF)
        groups.setdefault(key, {}).setdefault(trial["target"], {})[trial["part"]] = trial
    return groups


def check_edges(groups, slot_opens, failures):
    rows = []
    for (kind, memory, word), by_target in sorted(groups.items()):
        first_after = {}
        for target in sorted(by_target):
            trials = by_target[target]
            outcomes = {part: trial["outcome"] for part, trial in trials.items() if trial["outcome"] is not None}
            phases = sorted(set(trial["phase"] for part, trial in trials.items() if part in outcomes))
            shown = "".join({0: "B", 1: "A"}.get(outcomes.get(part), "?") if part in outcomes
                            else ("=" if part in trials else "-") for part in range(4))
            rows.append("  %-5s %-8s word %3d  cycle %4d  n0 n1 c0 c1: %s  host phases %s"
                        % (kind, MEMORY_NAMES[memory], word, target, " ".join(shown), ",".join(map(str, phases))))
            label = "%s of %s word %d in cycle %d" % (kind, MEMORY_NAMES[memory], word, target)
            if 0 <= target < slot_opens:
                bad = [PARTS[part] for part, outcome in outcomes.items() if outcome != 1]
                if bad:
                    failures.append("%s of the work was not served in the slot that follows it on %s"
                                    % (label, " ".join(bad)))
            if len(set(outcomes.values())) > 1:
                failures.append("%s served in different slots by different partitions (%s)"
                                % (label, " ".join(shown)))
            for part, outcome in outcomes.items():
                if outcome == 1 and part not in first_after:
                    first_after[part] = target
                if outcome == 0 and part in first_after:
                    failures.append("%s served before the work on %s, although cycle %d was served after it"
                                    % (label, PARTS[part], first_after[part]))
            if not outcomes:
                failures.append("%s: no partition's data tells the slots apart" % label)
            elif len(phases) < 2 and len(trials) > 1:
                failures.append("%s judged from one host phase only" % label)
    undetermined = sum(1 for by_target in groups.values() for trials in by_target.values()
                       for trial in trials.values() if trial["outcome"] is None)
    total = sum(len(trials) for by_target in groups.values() for trials in by_target.values())
    rows.append("  %d of %d timed accesses judged, %d left open because both slots give the same data"
                % (total - undetermined, total, undetermined))
    if total == 0 or undetermined > UNDETERMINED_SHARE * total:
        failures.append("%d of %d timed accesses cannot be placed from the data" % (undetermined, total))
    return rows

# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------


def check(run, slot_opens):
    failures = []
    if not run.finished:
        failures.append("the bench did not finish")
    failures += ["bench: " + text for text in run.bench_errors[:20]]
    if run.loop_timing != 0x00E40070:
        failures.append("LOOP_TIMING reads %s, not 00e40070" % run.loop_timing)

    checks = [PartitionCheck(run, part, slot_opens, failures) for part in range(4)]
    selections = {}
    for part_check in checks:
        part_check.check_bus()
        part_check.check_host()
        final, branches = part_check.replay()
        part_check.figures["samples"] = part_check.check_samples(final)
        part_check.trial_outcomes(branches)
        # The word of each trial is the last selection before its access
        select = 0
        trial_at = {trial["order"]: trial for trial in run.trials if trial["part"] == part_check.part}
        for access in part_check.accesses:
            if access.we and access.addr == ADDR_COEF_SELECT:
                select = access.wdata & 0x3FF
            if access.index in trial_at:
                selections[(part_check.part, trial_at[access.index]["index"])] = select

    print("LOOP_TIMING %08x, strobe reaches the partition %s cycles after the port"
          % (run.loop_timing or 0, run.rx_delay))
    for part in range(4):
        print("  host edge to %s request, core cycles by host phase: %s"
              % (PARTS[part], " ".join(str(run.crossing.get((part, phase))) for phase in range(5))))
    for part_check in checks:
        figures = part_check.figures
        print("%s: %d strobes, %d transmit samples, %d memory accesses (%d met the work, longest wait %d cycles), "
              "%d register accesses (longest %d cycles), %d reads not judged, %d model branches left"
              % (part_check.name, len(part_check.strobes), figures["samples"], figures["memory"],
                 figures["in_work"], figures["longest_wait"], figures["plain"], figures["longest_plain"],
                 figures["unchecked_reads"], figures["branches"]))
        print("  host: request at the partition within %d core cycles of its host edge (allowed %.0f), "
              "acknowledge shown within %.1f ns (allowed %.0f), released within %d host cycles (allowed %d), "
              "longest handshake %d host cycles"
              % (figures.get("request_most", 0), REQUEST_CYCLES, figures.get("return_most", 0), RETURN_NS,
                 figures.get("release_most", 0), RELEASE_EDGES, figures.get("host_most", 0)))

    groups = trial_groups(run, selections)
    print("Timed accesses by cycle of the schedule of S (B served before its work, A after it, = not told apart):")
    for row in check_edges(groups, slot_opens, failures):
        print(row)
    return failures


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Runs host coefficient accesses against the symbol work at 160 MHz")
    parser.add_argument("--build", default=DEFAULT_BUILD, help="build folder")
    parser.add_argument("--fault", choices=sorted(FAULTS), help="plant a fault in a copy of the RTL")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs, at most 4")
    parser.add_argument("--slot-opens", type=int, default=SLOT_OPENS,
                        help="cycle of the schedule at which the host slot is expected to open (a wrong value "
                             "shows the checks fail)")
    parser.add_argument("--log", help="judge this bench output instead of running the bench")
    options = parser.parse_args(arguments)

    start = time.time()
    if options.log:
        with open(options.log) as handle:
            lines = handle.read().splitlines()
    else:
        folder = os.path.join(os.path.abspath(options.build), options.fault or "clean")
        binary = build(folder, options.fault, max(1, min(options.jobs, 4)))
        result = subprocess.run([binary], cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=900)
        log = os.path.join(folder, "coef160.log")
        with open(log, "w") as handle:
            handle.write(result.stdout)
        lines = result.stdout.splitlines()
        print("bench ran in %.1f s, output in %s" % (time.time() - start, log))
    failures = check(Run(lines), options.slot_opens)
    print("%.1f s" % (time.time() - start))
    for text in failures[:40]:
        print("FAIL: " + text)
    if len(failures) > 40:
        print("FAIL: %d more" % (len(failures) - 40))
    if failures:
        return 1
    print("PASS: host coefficient reads and writes against the symbol work at 160 MHz")
    return 0


if __name__ == "__main__":
    sys.exit(main())
