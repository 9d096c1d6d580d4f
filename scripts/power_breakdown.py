#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_breakdown.py    Power by kind and by unit
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import threading
from collections import Counter, defaultdict
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = [
    KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
    KIT / "sg13g2_sram" / "lib" / "RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib",
    KIT / "sg13g2_sram" / "lib" / "RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib",
]

KINDS = ["clock", "sequential", "combinational", "macro"]
PHYSICAL = re.compile(r"sg13g2_(decap|fill|antenna|tap)")
CLOCK_GATE = re.compile(r"sg13g2_\w*lgcp")
CLOCK_PASS = re.compile(r"sg13g2_(buf|inv|dlygate\w*|mux2)_\d+$")
CLOCK_PASS_INPUTS = {"A", "A0", "A1"}


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

class Instance:
    def __init__(self, name, cell, internal, switching, leakage, total):
        self.name = name
        self.cell = cell
        self.internal = internal
        self.switching = switching
        self.leakage = leakage
        self.total = total
        self.kind = "combinational"
        self.unit = None
        self.how = None


def read_instances(path):
    instances = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                raise ValueError(f"{path}:{number}: {len(fields)} fields")
            values = [float(field) for field in fields[2:6]]
            instances[fields[0]] = Instance(fields[0], fields[1], *values)
    return instances


def read_groups(path):
    groups = {}
    clocks = {}
    with open(path) as log:
        for line in log:
            words = line.split()
            if len(words) == 3 and words[0] == "GROUP":
                groups[words[2].replace("\\", "")] = words[1]
            elif len(words) >= 3 and words[0] == "CLOCK":
                clocks[words[1]] = float(words[2])
    return groups, clocks


def read_clock_pins(path):
    rates = {}
    with open(path) as table:
        table.readline()
        for line in table:
            fields = line.rstrip("\n").split("\t")
            rates[fields[0]] = (fields[1], float(fields[2]))
    return rates


def read_directions(paths):
    directions = defaultdict(dict)
    cell = None
    pending = None
    for path in paths:
        with open(path, errors="replace") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pending = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pending:
                    directions[cell][pending] = match.group(1)
                    pending = None
    return directions


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([\w$]+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?")


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return re.sub(r"\s+", "", name)


def read_netlist(path):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    cells = {}
    ports = set()
    for statement in text.split(";"):
        head = statement.lstrip().split(None, 1)
        if not head:
            continue
        if head[0] in ("input", "output", "inout"):
            ports.update(plain(word) for word in re.findall(r"\\\S+|[A-Za-z_][\w$]*", head[1])
                         if not re.fullmatch(r"\d+", word))
            continue
        if head[0] in ("module", "endmodule", "wire", "assign", "reg", "supply0", "supply1"):
            continue
        match = STATEMENT.match(statement)
        if not match:
            continue
        pins = {}
        for pin, value in CONNECTION.findall(match.group(3)):
            pins[pin] = [plain(net) for net in NET.findall(value)]
        cells[plain(match.group(2))] = (match.group(1), pins)
    return cells, ports


# -----------------------------------------------------------------------------
# Attribution
# -----------------------------------------------------------------------------

def name_unit(name, depth):
    parts = [part for part in re.split(r"\.(?![^\[]*\])", name) if part]
    return ".".join(parts[:depth]) if len(parts) > 1 else None


class Attribution:
    def __init__(self, instances, cells, ports, directions, depth):
        self.instances = instances
        self.cells = cells
        self.depth = depth
        self.outputs = {}
        self.sinks = defaultdict(list)
        self.driver = {}
        for name, (cell, pins) in cells.items():
            outs = []
            for pin, nets in pins.items():
                direction = directions.get(cell, {}).get(pin)
                if direction is None:
                    direction = directions.get(cell, {}).get(re.sub(r"\[\d+\]$", "", pin), "input")
                for net in nets:
                    if direction == "output":
                        outs.append(net)
                        self.driver[net] = (name, pin)
                    else:
                        self.sinks[net].append((name, pin))
            self.outputs[name] = outs
        self.ports = ports
        self.memo = {}
        self.busy = set()

    def fixed_unit(self, name):
        instance = self.instances.get(name)
        if instance is not None and instance.unit is not None and instance.how in ("name", "macro"):
            return instance.unit
        unit = name_unit(name, self.depth)
        if unit:
            return unit
        for net in self.outputs.get(name, []):
            unit = name_unit(net, self.depth)
            if unit and net not in self.ports:
                return unit
        return None

    def spread(self, net):
        if net in self.memo:
            return self.memo[net]
        if net in self.busy:
            return Counter()
        self.busy.add(net)
        total = Counter()
        for sink, _ in self.sinks.get(net, []):
            total.update(self.reach(sink))
        if net in self.ports:
            total["(ports)"] += 1.0
        weight = sum(total.values())
        share = Counter({unit: value / weight for unit, value in total.items()}) if weight else Counter()
        self.busy.discard(net)
        self.memo[net] = share
        return share

    def reach(self, name):
        unit = self.fixed_unit(name)
        if unit:
            return Counter({unit: 1.0})
        instance = self.instances.get(name)
        if instance is not None and instance.kind in ("sequential", "macro"):
            return Counter({instance.unit or name: 1.0})
        total = Counter()
        for net in self.outputs.get(name, []):
            total.update(self.spread(net))
        return total

    def by_fanout(self, name):
        total = Counter()
        for net in self.outputs.get(name, []):
            total.update(self.spread(net))
        if not total:
            return None
        return max(sorted(total), key=lambda unit: total[unit])

    def clock_gated(self, name, pin="CLK"):
        seen = set()
        stack = list(self.cells.get(name, (None, {}))[1].get(pin, []))
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                continue
            cell, pins = self.cells[source[0]]
            if CLOCK_GATE.match(cell):
                return True
            if CLOCK_PASS.match(cell):
                for input_pin in CLOCK_PASS_INPUTS:
                    stack.extend(pins.get(input_pin, []))
        return False


def classify(instances, groups, directions, depth):
    for instance in instances.values():
        group = groups.get(instance.name)
        if not instance.cell.startswith("sg13g2_"):
            instance.kind = "macro"
        elif group in ("clock", "sequential"):
            instance.kind = group
        if PHYSICAL.match(instance.cell):
            instance.unit, instance.how = "(physical)", "physical"
        elif instance.name.startswith("spare_"):
            instance.unit, instance.how = "(spare)", "spare"
        elif instance.kind == "macro":
            parts = re.split(r"\.(?![^\[]*\])", instance.name)
            instance.unit = ".".join(parts[:-1]) if len(parts) > 1 else instance.name
            instance.how = "macro"
        else:
            unit = name_unit(instance.name, depth)
            if unit:
                instance.unit, instance.how = unit, "name"


def attribute(instances, attribution):
    for instance in instances.values():
        if instance.how is not None:
            continue
        for net in attribution.outputs.get(instance.name, []):
            unit = name_unit(net, attribution.depth)
            if unit and net not in attribution.ports:
                instance.unit, instance.how = unit, "net"
                break
        if instance.how is None:
            unit = attribution.by_fanout(instance.name)
            if unit:
                instance.unit, instance.how = unit, "fanout"
            else:
                instance.unit, instance.how = "(unattributed)", "none"


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def table(headers, rows, align):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        text = []
        for cell, width, side in zip(cells, widths, align):
            text.append(str(cell).ljust(width) if side == "l" else str(cell).rjust(width))
        return "  ".join(text).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule])


def mw(value):
    return f"{value * 1e3:.3f}"


def title(text, mark="="):
    return f"{text}\n{mark * len(text)}"


def report(folder, instances, attribution, clocks, clock_pins):
    out = [title(f"Power of {folder}"), ""]

    # By kind
    total = sum(instance.total for instance in instances.values())
    kinds = Counter()
    for instance in instances.values():
        kinds[instance.kind] += instance.total
    physical = sum(i.total for i in instances.values() if i.how == "physical")
    leakage = sum(instance.leakage for instance in instances.values())
    rows = [[kind, mw(kinds[kind]), f"{100 * kinds[kind] / total:.1f}" if total else "-"] for kind in KINDS]
    rows.append(["total", mw(total), "100.0"])
    rows.append(["leakage (within the above)", mw(leakage), f"{100 * leakage / total:.1f}" if total else "-"])
    rows.append(["physical cells (within combinational)", mw(physical),
                 f"{100 * physical / total:.1f}" if total else "-"])
    out += [title("Power by kind", "-"), "", "The workload's power in mW, split as the sign-off check splits it.", "",
            table(["Kind", "mW", "%"], rows, "lrr"), ""]

    # By unit
    units = defaultdict(lambda: Counter())
    counts = Counter()
    for instance in instances.values():
        units[instance.unit][instance.kind] += instance.total
        units[instance.unit]["leakage"] += instance.leakage
        units[instance.unit]["total"] += instance.total
        counts[instance.unit] += 1
    rows = []
    for unit in sorted(units, key=lambda name: -units[name]["total"]):
        row = units[unit]
        rows.append([unit, counts[unit], mw(row["total"])] + [mw(row[kind]) for kind in KINDS] + [mw(row["leakage"])])
    text = "Each unit is a first-level instance, and each SRAM stands alone. Power in mW."
    boxes = sorted(i.name for i in instances.values() if i.kind == "macro" and i.total == 0.0)
    if boxes:
        text += (" The black boxes " + ", ".join(boxes) + " carry no power of their own here, only the cells "
                 "that drive them.")
    out += [title("Power by unit", "-"), "", text, "",
            table(["Unit", "Cells", "Total", "Clock", "Sequential", "Combinational", "Macro", "Leakage"], rows,
                  "lrrrrrrr"), ""]

    # Attribution
    ways = Counter()
    ways_power = Counter()
    for instance in instances.values():
        ways[instance.how] += 1
        ways_power[instance.how] += instance.total
    labels = [("name", "own hierarchical name"), ("macro", "SRAM instance"),
              ("net", "name of the output net"), ("fanout", "units of the registers fed"),
              ("physical", "physical cell (decap, fill, tap, antenna)"), ("spare", "spare cell"),
              ("none", "not attributed")]
    rows = [[label, ways[how], mw(ways_power[how])] for how, label in labels]
    out += [title("Attribution", "-"), "",
            "Flattened cells take the unit of their output net's name where it has one, and otherwise the unit "
            "that most of the registers in their fanout belong to.", "",
            table(["Attributed by", "Cells", "mW"], rows, "lrr"), ""]

    # Clock gating
    registers = [i for i in instances.values() if i.kind == "sequential" and i.how != "spare"]
    by_unit = defaultdict(lambda: [0, 0, 0.0, 0])
    for register in registers:
        gated = attribution.clock_gated(register.name)
        entry = by_unit[register.unit]
        entry[0] += 1
        entry[1] += 1 if gated else 0
        if clock_pins and register.name in clock_pins:
            clock, density = clock_pins[register.name]
            period = clocks.get(clock)
            if period:
                entry[2] += min(1.0, density * period / 2.0)
                entry[3] += 1
    rows = []
    for unit in sorted(by_unit, key=lambda name: -by_unit[name][0]):
        count, gated, cycles, timed = by_unit[unit]
        row = [unit, count, gated, f"{100 * gated / count:.1f}"]
        if clock_pins:
            row.append(f"{100 * (1 - cycles / timed):.1f}" if timed else "-")
        rows.append(row)
    count = sum(entry[0] for entry in by_unit.values())
    gated = sum(entry[1] for entry in by_unit.values())
    cycles = sum(entry[2] for entry in by_unit.values())
    timed = sum(entry[3] for entry in by_unit.values())
    total_row = ["total", count, gated, f"{100 * gated / count:.1f}" if count else "-"]
    headers = ["Unit", "Registers", "Gated", "Gated %"]
    if clock_pins:
        total_row.append(f"{100 * (1 - cycles / timed):.1f}" if timed else "-")
        headers.append("Cycles suppressed %")
    rows.append(total_row)
    text = ("A register is gated when its clock pin is driven through a clock gate, across buffers, "
            "inverters and clock multiplexers. Spare registers are left out.")
    if clock_pins:
        text += (" The suppressed share is one less the clock pins' toggle rate in the workload over that "
                 "of their clock.")
    else:
        text += " The folder holds no clock pin activity, so the suppressed share of clock cycles is not given."
    out += [title("Register clock gating", "-"), "", text, "", table(headers, rows, "lrrrr"), ""]
    return "\n".join(out)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Power by kind and by unit from a power folder")
    parser.add_argument("folder", type=Path, help="folder with instances.tsv and clocks.log")
    parser.add_argument("--netlist", type=Path, help="netlist of the same design (default FOLDER/netlist.v)")
    parser.add_argument("--liberty", type=Path, action="append", help="Liberty files for pin directions")
    parser.add_argument("--depth", type=int, default=1, help="levels of hierarchy in a unit's name")
    parser.add_argument("--out", type=Path, help="reStructuredText file (default: standard output)")
    args = parser.parse_args()

    netlist = args.netlist or args.folder / "netlist.v"
    needed = [args.folder / "instances.tsv", args.folder / "clocks.log", netlist] + (args.liberty or LIBERTY)
    missing = [str(path) for path in needed if not Path(path).is_file()]
    if missing:
        print("FAIL  power_breakdown: missing " + ", ".join(missing))
        return 1

    try:
        instances = read_instances(args.folder / "instances.tsv")
    except ValueError as error:
        print(f"FAIL  power_breakdown: {error}")
        return 1
    groups, clocks = read_groups(args.folder / "clocks.log")
    if not instances or not groups:
        print(f"FAIL  power_breakdown: no instances or no GROUP lines in {args.folder}")
        return 1
    clock_pins_path = args.folder / "clock_pins.tsv"
    clock_pins = read_clock_pins(clock_pins_path) if clock_pins_path.is_file() else {}

    directions = read_directions(args.liberty or LIBERTY)
    cells, ports = read_netlist(netlist)
    flattened = [name for name, i in instances.items() if i.cell.startswith("sg13g2_") and not PHYSICAL.match(i.cell)]
    absent = [name for name in flattened if name not in cells]
    if len(absent) > 0.01 * max(1, len(flattened)):
        print(f"FAIL  power_breakdown: {len(absent)} of {len(flattened)} logic cells are not in {netlist}, "
              f"for example {absent[0]}")
        return 1

    classify(instances, groups, directions, args.depth)
    attribution = Attribution(instances, cells, ports, directions, args.depth)
    attribute(instances, attribution)

    text = report(args.folder, instances, attribution, clocks, clock_pins)
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text + "\n")
    print(text)
    return 0


# The fanout walk recurses along the deepest logic cone, deeper than the
# default stack allows, so it runs in a thread with a large stack.
if __name__ == "__main__":
    sys.setrecursionlimit(1000000)
    threading.stack_size(1 << 29)
    result = []
    worker = threading.Thread(target=lambda: result.append(main()))
    worker.start()
    worker.join()
    sys.exit(result[0] if result else 1)
