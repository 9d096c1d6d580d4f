#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_flush.py    Scan shift simulation through every chain
# -----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
HARNESS = ROOT / "tests" / "scan"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell"
LIBERTY = KIT / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
CLOCK_GATE_MODEL = HARNESS / "sg13g2_slgcp_1.v"
BENCHES = {"trx": "trx_scan_tb", "itacare": "itacare_scan_tb"}

# Cells that a chain passes through without a register: buffers, inverters,
# delay cells and lock-up latches, by input and output pin.
PASS_CELLS = [
    (re.compile(r"sg13g2_(buf|dlygate\w*|dlyb\w*)_\d+$"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", True),
    (re.compile(r"sg13g2_dllrq_\d+$"), "D", "Q", False),
    (re.compile(r"sg13g2_dlhq_\d+$"), "D", "Q", False),
]

BACKGROUND = "0011"
MARKER_EDGE = "1111"


# -----------------------------------------------------------------------------
# Netlist reading
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"""
      (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
    | (?P<escaped>\\\S+)
    | (?P<const>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
    | (?P<number>\d+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<punct>[()\[\]{}.,;:=#])
""", re.S | re.X)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"unreadable netlist text near: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind != "skip":
            yield kind, match.group(kind)
    if position != len(text):
        raise ValueError(f"unreadable netlist text near: {text[position:position + 40]!r}")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.nets = set()
        self.assigns = []
        self.instances = []


def read_netlist(paths):
    modules = {}
    for path in paths:
        statement = []
        module = None
        for kind, value in tokens(Path(path).read_text(errors="replace")):
            if value == ";" and kind == "punct":
                module = take_statement(statement, module, modules)
                statement = []
            elif kind == "name" and value == "endmodule":
                module = None
                statement = []
            else:
                statement.append((kind, value))
    return modules


def take_statement(statement, module, modules):
    if not statement:
        return module
    head = statement[0][1]
    if head == "module":
        module = Module(statement[1][1].lstrip("\\"))
        modules[module.name] = module
        module.ports = [value for kind, value in statement[2:] if kind in ("name", "escaped")]
        return module
    if module is None:
        return module
    if head in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
        body = statement[1:]
        bounds = None
        if body and body[0][1] == "[":
            bounds = (int(body[1][1]), int(body[3][1]))
            body = body[5:]
        for kind, value in body:
            if kind in ("name", "escaped"):
                name = net_name(kind, value)
                module.nets.add(name)
                if bounds:
                    module.ranges[name] = bounds
                if head in ("input", "output", "inout"):
                    module.directions[name] = head
        return module
    if head == "assign":
        equal = [index for index, item in enumerate(statement) if item[1] == "="][0]
        module.assigns.append((statement[1:equal], statement[equal + 1:]))
        return module
    if statement[0][0] in ("name", "escaped") and len(statement) > 2:
        master = statement[0][1]
        index = 1
        if statement[index][1] == "#":
            depth = 0
            index += 1
            while True:
                depth += {"(": 1, ")": -1}.get(statement[index][1], 0)
                index += 1
                if depth == 0:
                    break
        name = net_name(*statement[index])
        pins = {}
        body = statement[index + 2:-1]
        position = 0
        while position < len(body):
            if body[position][1] == ".":
                pin = body[position + 1][1]
                depth = 0
                start = position + 2
                end = start
                while True:
                    depth += {"(": 1, ")": -1}.get(body[end][1], 0)
                    end += 1
                    if depth == 0:
                        break
                pins[pin] = body[start + 1:end - 1]
                position = end
            else:
                position += 1
        module.instances.append((master, name, pins))
    return module


def net_name(kind, value):
    return value if kind == "name" else value.rstrip()


def bits(module, expression):
    """Nets of an expression, most significant first."""
    result = []
    position = 0
    items = [item for item in expression if item[1] != ","]
    if items and items[0][1] == "{":
        items = items[1:-1]
    while position < len(items):
        kind, value = items[position]
        if kind == "const":
            width, digits = value.split("'")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits.lstrip("sS")[0].lower()]
            text = digits.lstrip("sS")[1:].replace("_", "")
            count = int(width) if width else 32
            if re.search(r"[xXzZ?]", text):
                result += ["1'bx"] * count
            else:
                number = int(text, base)
                result += [f"1'b{(number >> shift) & 1}" for shift in range(count - 1, -1, -1)]
            position += 1
        elif kind in ("name", "escaped"):
            name = net_name(kind, value)
            if position + 1 < len(items) and items[position + 1][1] == "[":
                high = int(items[position + 2][1])
                if items[position + 3][1] == ":":
                    low = int(items[position + 4][1])
                    step = -1 if high >= low else 1
                    result += [f"{name}[{index}]" for index in range(high, low + step, step)]
                    position += 6
                else:
                    result.append(f"{name}[{high}]")
                    position += 4
            elif name in module.ranges:
                high, low = module.ranges[name]
                step = -1 if high >= low else 1
                result += [f"{name}[{index}]" for index in range(high, low + step, step)]
                position += 1
            else:
                result.append(name)
                position += 1
        else:
            position += 1
    return result


# -----------------------------------------------------------------------------
# Cell pins
# -----------------------------------------------------------------------------

def cell_directions(paths):
    directions = {}
    current = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                current = directions.setdefault(match.group(1), {})
                continue
            match = re.match(r"\s*(input|output)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", line)
            if match and current is not None:
                current[match.group(2)] = match.group(1)
    return directions


# -----------------------------------------------------------------------------
# Chain tracing
# -----------------------------------------------------------------------------

class Connectivity:
    def __init__(self, module, directions, blackboxes):
        self.parent = {}
        self.sinks = defaultdict(list)
        self.drivers = defaultdict(list)
        self.blackboxes = blackboxes
        for left, right in module.assigns:
            for target, source in zip(bits(module, left), bits(module, right)):
                self.join(target, source)
        for master, name, pins in module.instances:
            cell = directions.get(master)
            for pin, expression in pins.items():
                nets = bits(module, expression)
                for offset, net in enumerate(nets):
                    pin_bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - offset}]"
                    entry = (master, name, pin_bit)
                    if cell is None:
                        self.sinks[self.find(net)].append(entry)
                    elif cell.get(pin) == "output":
                        self.drivers[self.find(net)].append(entry)
                    else:
                        self.sinks[self.find(net)].append(entry)
        self.ports = defaultdict(list)
        for port, direction in module.directions.items():
            for net in bits(module, [("name", port)] if not port.startswith("\\") else [("escaped", port)]):
                self.ports[self.find(net)].append((direction, net))
        self.output_of = {}
        for master, name, pins in module.instances:
            for pin, expression in pins.items():
                nets = bits(module, expression)
                if len(nets) == 1:
                    self.output_of[(name, pin)] = self.find(nets[0])

    def find(self, net):
        root = self.parent.setdefault(net, net)
        while root != self.parent[root]:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def next_stops(self, net):
        """Scan inputs, scan outputs and black boxes reached from a net through pass cells."""
        stops = []
        pending = [(self.find(net), False)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for direction, port in self.ports.get(current, []):
                if direction == "output" and port.startswith("scan_out"):
                    stops.append(("port", port, inverted))
            for master, name, pin in self.sinks.get(current, []):
                if master in self.blackboxes:
                    if pin.startswith("scan_in"):
                        stops.append(("blackbox", f"{name}.{pin}", inverted))
                elif pin == "SCD":
                    stops.append(("register", name, inverted))
                else:
                    for pattern, input_pin, output_pin, inverting in PASS_CELLS:
                        if pin == input_pin and pattern.match(master):
                            target = self.output_of.get((name, output_pin))
                            if target is not None:
                                pending.append((target, inverted ^ inverting))
        return stops

    def trace(self, start):
        """Registers from a scan input to where the chain leaves, in order."""
        registers = []
        net = start
        inverted = False
        while True:
            stops = self.next_stops(net)
            if len(stops) != 1:
                where = registers[-1] if registers else start
                problem = "ends" if not stops else "branches to " + ", ".join(stop[1] for stop in stops[:4])
                return registers, None, f"chain {problem} after {where}", inverted
            kind, name, flip = stops[0]
            inverted ^= flip
            if kind != "register":
                return registers, (kind, name), None, inverted
            if name in registers:
                return registers, None, f"chain loops at {name}", inverted
            registers.append(name)
            net = self.output_of.get((name, "Q"))
            if net is None:
                return registers, None, f"register {name} has no Q connection", inverted

    def source_of(self, port):
        """The black-box pin or register that drives a scan output, through pass cells."""
        net = self.find(port)
        for _ in range(1000):
            drivers = self.drivers.get(net, [])
            if not drivers:
                for master, name, pin in self.sinks.get(net, []):
                    if master in self.blackboxes and pin.startswith("scan_out"):
                        return f"{name}.{pin}"
                return None
            master, name, pin = drivers[0]
            for pattern, input_pin, output_pin, _ in PASS_CELLS:
                if pattern.match(master) and pin == output_pin:
                    net = self.output_of.get((name, input_pin))
                    break
            else:
                return name
        return None


# -----------------------------------------------------------------------------
# Simulation inputs
# -----------------------------------------------------------------------------

def black_box_stubs(modules, top, directions, path):
    """Modules without a definition become stubs with inputs only, so their outputs float."""
    widths = defaultdict(dict)
    for master, _, pins in modules[top].instances:
        if master in directions or master in modules:
            continue
        for pin, expression in pins.items():
            widths[master][pin] = max(widths[master].get(pin, 1), len(bits(modules[top], expression)))
    lines = []
    for master, pins in sorted(widths.items()):
        lines.append(f"module {master} (" + ", ".join(pins) + ");")
        for pin, width in pins.items():
            lines.append(f"    input [{width - 1}:0] {pin};" if width > 1 else f"    input {pin};")
        lines.append("endmodule\n")
    path.write_text("\n".join(lines))
    return set(widths)


def simulation_copy(source, module, path):
    """The netlist with instances renamed where a net has the same name, which Verilator refuses."""
    clashes = {name for _, name, _ in module.instances} & module.nets
    declaration = re.compile(r"^(\s*[A-Za-z_][\w$]*\s+)(\\\S+\s|[A-Za-z_][\w$]*)(\s*\()")
    lines = []
    for line in Path(source).read_text(errors="replace").splitlines(keepends=True):
        match = declaration.match(line)
        if match and match.group(2).rstrip() in clashes:
            name = match.group(2).rstrip()
            renamed = name + "_cell" + (" " if name.startswith("\\") else "")
            line = match.group(1) + renamed + line[match.start(3):]
        lines.append(line)
    path.write_text("".join(lines))
    return len(clashes)


def chain_marker(index):
    return MARKER_EDGE + format(index, "08b") + MARKER_EDGE


def stimulus(width, cycles, marker_at):
    rows = []
    streams = []
    for chain in range(width):
        background = (BACKGROUND * (cycles // len(BACKGROUND) + 2))[chain % len(BACKGROUND):]
        marker = chain_marker(chain)
        stream = background[:marker_at] + marker + background[marker_at + len(marker):cycles]
        streams.append(stream[:cycles])
    for cycle in range(cycles):
        rows.append("".join(streams[chain][cycle] for chain in reversed(range(width))))
    return streams, rows


def read_report(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain\s+(\d+)\s+\S+\s+->\s+\S+\s+(\d+)\s+registers", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def run(command, log, cwd):
    with open(log, "w") as handle:
        handle.write(" ".join(str(part) for part in command) + "\n")
        handle.flush()
        return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, check=False).returncode


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a stitched netlist")
    parser.add_argument("netlist", type=Path, help="stitched netlist")
    parser.add_argument("--level", choices=sorted(BENCHES), default="trx")
    parser.add_argument("--report", type=Path, help="scan chain report of the flow, to compare lengths")
    parser.add_argument("--liberty", type=Path, default=LIBERTY)
    parser.add_argument("--out", type=Path, help="build folder")
    args = parser.parse_args()

    out = (args.out or ROOT / "build" / "checks" / "scan" / args.level).resolve()
    out.mkdir(parents=True, exist_ok=True)
    failures = []

    # Cell models from the Liberty file, with the clock gate added
    cells = out / "cells.v"
    if run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {args.liberty}; write_verilog -noattr {cells}"],
           out / "cells.log", out) != 0:
        print(f"FAIL  scan_flush: cell models not written from {args.liberty} (log {out / 'cells.log'})")
        return 1
    directions = cell_directions([cells, CLOCK_GATE_MODEL])

    # Chains in the netlist
    try:
        modules = read_netlist([args.netlist])
    except (ValueError, IndexError) as error:
        print(f"FAIL  scan_flush: {args.netlist}: {error}")
        return 1
    if args.level not in modules:
        print(f"FAIL  scan_flush: no module {args.level} in {args.netlist}")
        return 1
    top = modules[args.level]
    stubs = out / "stubs.v"
    blackboxes = black_box_stubs(modules, args.level, directions, stubs)
    if "scan_in" not in top.directions:
        print(f"FAIL  scan_flush: {args.level} has no scan_in port")
        return 1
    high, low = top.ranges.get("scan_in", (0, 0))
    width = abs(high - low) + 1
    connectivity = Connectivity(top, directions, blackboxes)

    chains = []
    for index in range(width):
        start = f"scan_in[{index}]" if "scan_in" in top.ranges else "scan_in"
        registers, end, problem, inverted = connectivity.trace(start)
        chains.append({"index": index, "registers": registers, "end": end, "problem": problem,
                       "inverted": inverted})
    expected_out = {}
    for index in range(width):
        port = f"scan_out[{index}]" if "scan_out" in top.ranges else "scan_out"
        expected_out[index] = connectivity.source_of(port)

    reported = read_report(args.report) if args.report else {}
    if args.report and not reported:
        failures.append(f"no chains read from {args.report}")
    extra = sorted(index for index in reported if index >= width)
    if extra:
        failures.append(f"the report has chains {extra} that the netlist lacks")

    # Shift simulation
    longest = max([len(chain["registers"]) for chain in chains] + list(reported.values()) + [1])
    marker_at = longest + 16
    cycles = 2 * longest + 64
    streams, rows = stimulus(width, cycles, marker_at)
    (out / "stimulus.txt").write_text("\n".join(rows) + "\n")
    response = out / "response.txt"
    if response.exists():
        response.unlink()

    netlist_copy = out / "netlist.v"
    renamed = simulation_copy(args.netlist, top, netlist_copy)
    bench = BENCHES[args.level]
    objects = out / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    build = ["verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-Wno-MULTIDRIVEN", "--x-initial", "unique", "--x-assign", "unique",
             "--top-module", bench, f"-GWIDTH={width}", f"-GCYCLES={cycles}", "-Mdir", str(objects), "-o", "flush",
             str(cells), str(CLOCK_GATE_MODEL), str(stubs), str(netlist_copy), str(HARNESS / f"{bench}.sv")]
    simulated = False
    if run(build, out / "build.log", out) != 0:
        failures.append(f"the simulation did not build (log {out / 'build.log'})")
    elif run([str(objects / "flush"), "+verilator+rand+reset+2", f"+stimulus={out / 'stimulus.txt'}",
              f"+response={response}"], out / "sim.log", out) != 0:
        failures.append(f"the simulation did not run to its end (log {out / 'sim.log'})")
    elif not response.exists() or len(response.read_text().split()) != cycles:
        failures.append("the simulation wrote no full response")
    else:
        simulated = True

    outputs = [""] * width
    if simulated:
        lines = response.read_text().split()
        for chain in range(width):
            outputs[chain] = "".join(line[width - 1 - chain] for line in lines)

    # Verdict
    print(f"scan_flush  {args.level}  {args.netlist}  {width} chains, {cycles} shift cycles")
    if renamed:
        print(f"  {renamed} instances renamed in the simulation copy, as nets of the same name exist")
    print(f"  {'chain':<6}{'netlist':>8}{'report':>8}{'measured':>10}  result")
    checked = 0
    for chain in chains:
        index = chain["index"]
        length = len(chain["registers"])
        end = chain["end"]
        measured = None
        result = "pass"

        # A partition's chain must leave the partition by the output of the
        # same number as the input it entered by.
        if end and end[0] == "blackbox":
            source = expected_out[index]
            note = f"enters {end[1]}, scan_out[{index}] from {source or 'nothing found'}"
            result = "partition chain"
            if source is None or source.replace(".scan_out", ".scan_in") != end[1]:
                result = "FAIL: partition chain"
                failures.append(f"chain {index}")
            print(f"  {index:<6}{'-':>8}{'-':>8}{'-':>10}  {result}: {note}")
            continue

        checked += 1
        problems = []
        if chain["problem"]:
            problems.append(chain["problem"])
        elif end != ("port", f"scan_out[{index}]") and end != ("port", "scan_out"):
            problems.append(f"chain leaves at {end[1]}, not scan_out[{index}]")
        if chain["inverted"]:
            problems.append("chain inverts")
        if index in reported and reported[index] != length:
            problems.append(f"report gives {reported[index]} registers")
        if args.report and index not in reported:
            problems.append("chain missing from the report")

        if simulated:
            stream = outputs[index]
            position = stream.find(chain_marker(index), marker_at)
            if position >= 0:
                measured = position - marker_at + 1
            else:
                others = [other for other in range(width) if stream.find(chain_marker(other), marker_at) >= 0]
                problems.append(f"marker never seen at scan_out[{index}]"
                                + (f", which shows chain {others[0]}'s" if others else ""))
            expect = length if not chain["problem"] else reported.get(index, measured)
            if expect:
                settled = expect - 1
                if stream[settled:] != streams[index][:cycles - settled]:
                    bad = next(offset for offset, (got, want) in
                               enumerate(zip(stream[settled:], streams[index])) if got != want)
                    problems.append(f"scan_out differs from the pattern {expect} cycles late, "
                                    f"first at shift {settled + bad}")
            if measured is not None and measured != length:
                problems.append(f"pattern arrives after {measured} shifts")
        else:
            problems.append("not simulated")

        if problems:
            result = "FAIL: " + "; ".join(problems)
            failures.append(f"chain {index}")
        report_text = str(reported[index]) if index in reported else "-"
        measured_text = str(measured) if measured is not None else "-"
        print(f"  {index:<6}{length:>8}{report_text:>8}{measured_text:>10}  {result}")

    if checked == 0:
        failures.append("no chain of this level's own registers found")
    if failures:
        print(f"FAIL  scan_flush {args.level}: " + ", ".join(failures))
        return 1
    print(f"PASS  scan_flush {args.level}: {checked} chains shift the pattern after exactly their length")
    return 0


if __name__ == "__main__":
    sys.exit(main())
