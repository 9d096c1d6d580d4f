#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_plan.py    Spare cells, nets and scan links for a metal-only ECO
# -----------------------------------------------------------------------------
#
# Reads the routed top (DEF), the patch logic synthesized with the spare
# cells' kinds and the points where it meets the released netlist, and writes
# the edits as database commands for the ECO stage, with a report of every
# choice. Nothing is added or moved: each patch gate takes an unused spare of
# its kind in its region, the nearest to what it connects to, and each flag
# a spare scan flop beside its register, on a buffered copy of that
# register's reset, an ungated leaf of its clock and a scan enable net, each
# with fanout to spare,
# stitched between the two nearest scan neighbours of that clock.

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

FANOUT_LIMIT = 8
BUFFER_REACH = 300.0
BUFFER_NEAR = 40.0
DRIVE_WEIGHT = {"sg13g2_o21ai_1": 2.0, "sg13g2_inv_4": 0.5, "sg13g2_buf_4": 0.5}
SPARE_PREFIX = "spare_"
FLOP_MASTER = "sg13g2_sdfrbpq_1"
TIE_MASTERS = ("sg13g2_tielo", "sg13g2_tiehi")
TIE_OUTPUTS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
CONSTANT = re.compile(r"\d*'[sS]?[bBhHdD]([0-9a-fA-FxXzZ?]+)")
REPEATER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+")


def fail(message):
    print(f"FAIL  eco_plan: {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# -----------------------------------------------------------------------------
# LEF: pin directions
# -----------------------------------------------------------------------------

def read_directions(paths):
    directions = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master, pin = words[1], None
                directions.setdefault(master, {})
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION":
                directions[master][pin] = words[1]
            elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return directions


# -----------------------------------------------------------------------------
# DEF: components and connections
# -----------------------------------------------------------------------------

def def_statements(lines, section):
    inside = False
    statement = []
    for line in lines:
        stripped = line.strip()
        if not inside:
            if stripped.startswith(section + " "):
                inside = True
            continue
        if stripped.startswith("END " + section):
            return
        statement.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(statement)
            statement = []


def read_def(path):
    lines = Path(path).read_text().splitlines()
    units = 1000
    for line in lines[:200]:
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
    components = {}
    for statement in def_statements(lines, "COMPONENTS"):
        words = statement.split()
        name, master = unescape(words[1]), words[2]
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        x, y = (int(match.group(1)) / units, int(match.group(2)) / units) if match else (None, None)
        components[name] = {"master": master, "x": x, "y": y}
    ports = {}
    for statement in def_statements(lines, "PINS"):
        words = statement.split()
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if match:
            ports[unescape(words[1])] = (int(match.group(1)) / units, int(match.group(2)) / units)
    nets = {}
    for statement in def_statements(lines, "NETS"):
        head = statement.split(" + ")[0]
        words = head.split()
        name = unescape(words[1])
        pins = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", head)]
        nets[name] = pins
    return components, ports, nets


# -----------------------------------------------------------------------------
# Patch netlist
# -----------------------------------------------------------------------------

def read_patch(path, module):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    match = re.search(r"\bmodule\s+" + module + r"\s*\(.*?\);(.*?)\bendmodule", text, re.S)
    if not match:
        fail(f"module {module} not in {path}")
    body = match.group(1)
    widths = {}
    directions = {}
    for kind, rng, names in re.findall(r"\b(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if rng:
                high, low = map(int, rng[1:-1].split(":"))
                widths[name] = range(min(high, low), max(high, low) + 1)
            else:
                widths[name] = None
            directions[name] = kind
    gates = []
    for master, inst, pins in re.findall(r"\b(sg13g2_\w+)\s+(\\?\S+)\s*\((.*?)\);", body, re.S):
        connections = {}
        constants = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins):
            net = net.strip()
            literal = CONSTANT.fullmatch(net)
            if literal is None:
                connections[pin] = net
            elif literal.group(1) in ("0", "1"):
                constants[pin] = int(literal.group(1))
            else:
                fail(f"{module}: {inst} pin {pin} is on {net}, which no tie cell can give")
        gates.append({"name": inst, "master": master, "pins": connections, "constants": constants})
    assigns = re.findall(r"\bassign\s+([^=]+?)\s*=\s*([^;]+?);", body)
    if assigns:
        fail(f"{module}: assignments in the patch netlist ({assigns[0]}); it must be gates only")
    ports = []
    for name, width in widths.items():
        if width is None:
            ports.append(name)
        else:
            ports.extend(f"{name}[{index}]" for index in width)
    return gates, ports, directions


# -----------------------------------------------------------------------------
# Planning
# -----------------------------------------------------------------------------

class Plan:
    def __init__(self, components, ports, nets, directions):
        self.components = components
        self.ports = ports
        self.nets = nets
        self.directions = directions
        self.pin_net = {}
        for net, pins in nets.items():
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = net
        self.tcl = []
        self.report = []
        self.touched = set()
        self.added_loads = defaultdict(int)
        self.removed_loads = defaultdict(int)
        self.used_spares = set()

    def location(self, inst):
        if inst == "PIN":
            return None
        component = self.components.get(inst)
        if component is None or component["x"] is None:
            fail(f"instance {inst} not placed in the DEF")
        return component["x"], component["y"]

    def is_output(self, inst, pin):
        if inst == "PIN":
            return False
        master = self.components[inst]["master"]
        return self.directions.get(master, {}).get(pin) == "OUTPUT"

    def driver(self, net):
        for inst, pin in self.nets[net]:
            if inst == "PIN" or self.is_output(inst, pin):
                return inst, pin
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets[net]
                if not (inst == "PIN" or self.is_output(inst, pin))]

    def net_on(self, reference):
        inst, pin = reference.rsplit("/", 1)
        if inst not in self.components:
            fail(f"no instance {inst}")
        net = self.pin_net.get((inst, pin))
        if net is None:
            fail(f"pin {reference} is on no net")
        return net

    def net_location(self, net):
        # The driver's place, or for a port or a block's pin, where its
        # other cells are
        driver = self.driver(net)
        if driver and driver[0] != "PIN" and not self.is_block(driver[0]):
            return self.location(driver[0])
        points = [self.location(inst) for inst, _ in self.nets[net]
                  if inst != "PIN" and not self.is_block(inst)]
        if not points:
            fail(f"net {net} has no cell to place it by")
        return tuple(sum(p[i] for p in points) / len(points) for i in (0, 1))

    def is_block(self, inst):
        return not self.components[inst]["master"].startswith("sg13g2_")

    def fanout(self, net):
        return len(self.loads(net))

    def is_repeater(self, inst):
        return REPEATER.fullmatch(self.components[inst]["master"]) is not None

    def copies(self, net):
        """Every net of the repeater tree that carries this net's signal to
        a load other than a repeater."""
        seen = {net}
        driver = self.driver(net)
        while driver and driver[0] != "PIN" and self.is_repeater(driver[0]):
            source = self.pin_net.get((driver[0], "A"))
            if source is None or source in seen:
                break
            seen.add(source)
            net = source
            driver = self.driver(net)

        result = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            loads = self.loads(current)
            if any(not self.is_repeater(inst) for inst, _ in loads):
                result.append(current)
            for inst, _ in loads:
                if self.is_repeater(inst) and (inst, "X") in self.pin_net:
                    pending.append(self.pin_net[(inst, "X")])
        return sorted(result)

    def unused_spares(self, region, master):
        prefix = f"{SPARE_PREFIX}{region}_"
        result = []
        for name, component in self.components.items():
            if not name.startswith(prefix) or component["master"] != master or name in self.used_spares:
                continue
            inputs = [pin for pin, kind in self.directions[master].items() if kind == "INPUT"]
            tied = all(self.tie_net(self.pin_net.get((name, pin))) for pin in inputs)
            if tied:
                result.append(name)
        return result

    def tie_net(self, net):
        if net is None:
            return False
        driver = self.driver(net)
        return driver is not None and driver[0] != "PIN" and self.components[driver[0]]["master"] in TIE_MASTERS

    def tie(self, inst, pin, value, region):
        master = TIE_MASTERS[value]
        if self.directions[self.components[inst]["master"]].get(pin) != "INPUT":
            fail(f"constant {value} on {inst}/{pin}, which is not an input")
        net = self.pin_net.get((inst, pin))
        driver = self.driver(net) if net is not None else None
        if driver and driver[0] != "PIN" and self.components[driver[0]]["master"] == master:
            self.report.append(f"  {inst}/{pin} stays on {net} for constant {value}")
            return

        # Spare inputs are tied low, so a constant 1 borrows the tie-high
        # cell of a spare flop in the region.
        ties = [name for name, component in self.components.items()
                if name.startswith(f"{SPARE_PREFIX}{region}_") and component["master"] == master
                and (name, TIE_OUTPUTS[master]) in self.pin_net
                and self.fanout(self.pin_net[(name, TIE_OUTPUTS[master])]) < FANOUT_LIMIT]
        if not ties:
            fail(f"no {master} cell in {region} for constant {value} on {inst}/{pin}")
        tie_cell = self.nearest(ties, self.location(inst))
        self.connect(inst, pin, self.pin_net[(tie_cell, TIE_OUTPUTS[master])])
        self.report.append(f"  {inst}/{pin} takes {self.pin_net[(inst, pin)]} for constant {value}")

    def nearest(self, candidates, point):
        return min(candidates, key=lambda name: (math.dist(self.location(name), point), name))

    # Tcl -------------------------------------------------------------------

    def connect(self, inst, pin, net):
        old = self.pin_net.get((inst, pin))
        if old is not None:
            self.touched.add(old)
            self.nets[old].remove((inst, pin))
        self.touched.add(net)
        self.nets.setdefault(net, []).append((inst, pin))
        self.pin_net[(inst, pin)] = net
        self.tcl.append(f"eco_connect {{{inst}}} {pin} {{{net}}}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--points", required=True)
    parser.add_argument("--patch", action="append", required=True, help="REGION=NETLIST")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    components, ports, nets = read_def(args.def_file)
    plan = Plan(components, ports, nets, directions)
    before_loads = {net: plan.loads(net) for net in nets}
    points = json.loads(Path(args.points).read_text())
    patches = dict(entry.split("=", 1) for entry in args.patch)

    new_nets = []
    for region, spec in points["regions"].items():
        if region not in patches:
            fail(f"no patch netlist for region {region}")
        gates, patch_ports, port_dirs = read_patch(patches[region], spec["module"])
        plan.report.append(f"region {region}: {len(gates)} gates from {spec['module']}")

        # Port bits to nets of the released top
        port_net = {}
        anchors = defaultdict(list)

        def expand(pattern, target):
            if "[*]" not in pattern:
                return [(pattern, target)]
            base = pattern[:-3]
            bits = [p for p in patch_ports if p.startswith(base + "[")]
            return [(bit, target.replace("[*]", bit[len(base):])) for bit in bits]

        for pattern, reference in spec["inputs"].items():
            for bit, ref in expand(pattern, reference):
                if bit not in patch_ports:
                    fail(f"{spec['module']} has no input {bit}")
                net = plan.net_on(ref)
                port_net[bit] = net
                anchors[bit].append(plan.net_location(net))
                plan.report.append(f"  input  {bit:<16} net {net} (on {ref}, fanout {plan.fanout(net)})")

        moves = {}
        for bit, target in spec["outputs"].items():
            if "pins" in target:
                pins = [tuple(ref.rsplit("/", 1)) for ref in target["pins"]]
            else:
                pins = plan.loads(plan.net_on(target["loads_of"]))
            moves[bit] = pins
            net = f"eco_{region}_{re.sub(r'[^A-Za-z0-9]', '_', bit)}"
            port_net[bit] = net
            new_nets.append(net)
            anchors[bit].extend(plan.location(inst) for inst, _ in pins)
            plan.report.append(f"  output {bit:<16} net {net} takes " + ", ".join(f"{i}/{p}" for i, p in pins))

        # Flags: a spare scan flop beside each register
        flags = {}
        for index, flag in spec["flags"].items():
            beside = flag["beside"]
            point = plan.location(beside)
            candidates = plan.unused_spares(region, FLOP_MASTER)
            if not candidates:
                fail(f"no unused spare flop in {region}")
            flop = plan.nearest(candidates, point)
            plan.used_spares.add(flop)
            flags[index] = flop
            q_net = f"eco_{region}_flag_{index}"
            new_nets.append(q_net)
            port_net[flag["q"]] = q_net
            anchors[flag["q"]].append(plan.location(flop))
            anchors[flag["d"]].append(plan.location(flop))
            d_net = f"eco_{region}_{re.sub(r'[^A-Za-z0-9]', '_', flag['d'])}"
            port_net[flag["d"]] = d_net
            new_nets.append(d_net)
            plan.report.append(f"  flag {index}: {flop} at ({plan.location(flop)[0]:.1f}, {plan.location(flop)[1]:.1f}), "
                               f"{math.dist(plan.location(flop), point):.1f} um from {beside}")

        for bit in patch_ports:
            if bit not in port_net:
                fail(f"{spec['module']} port {bit} is not placed by the points file")

        # Internal nets of the patch
        def net_of(name):
            if name in port_net:
                return port_net[name]
            return f"eco_{region}_{name.strip('_').replace('[', '_').replace(']', '')}"

        for gate in gates:
            for pin, name in gate["pins"].items():
                if name not in port_net and net_of(name) not in new_nets:
                    new_nets.append(net_of(name))

        # Gates onto spares, most anchored first
        placed = {}
        pending = list(gates)
        while pending:
            def known(gate):
                points_of = []
                for pin, name in gate["pins"].items():
                    if name in anchors:
                        points_of.extend(anchors[name])
                return points_of
            pending.sort(key=lambda g: (-len(known(g)), g["name"]))
            gate = pending.pop(0)
            points_of = known(gate)
            if not points_of:
                points_of = [p for values in anchors.values() for p in values]
            target = tuple(sum(p[i] for p in points_of) / len(points_of) for i in (0, 1))
            candidates = plan.unused_spares(region, gate["master"])
            if not candidates:
                fail(f"no unused spare {gate['master']} left in {region}")
            spare = plan.nearest(candidates, target)
            plan.used_spares.add(spare)
            placed[gate["name"]] = spare
            for pin, name in gate["pins"].items():
                anchors[name].append(plan.location(spare))

        # Refinement: each gate moves to the unused spare nearest the mean of
        # everything it connects to, while that shortens its wires
        def gate_target(gate):
            points_of = []
            for pin, name in gate["pins"].items():
                if name in port_net and port_net[name] not in new_nets:
                    points_of.append(plan.net_location(port_net[name]))
                for other in gates:
                    if other is not gate and name in other["pins"].values():
                        points_of.append(plan.location(placed[other["name"]]))
                for bit, pins in moves.items():
                    if name == bit:
                        points_of.extend(plan.location(inst) for inst, _ in pins)
                for flag in spec["flags"].values():
                    if name in (flag["q"], flag["d"]):
                        points_of.append(plan.location(flags[[k for k, f in spec["flags"].items() if f is flag][0]]))
            return tuple(sum(p[i] for p in points_of) / len(points_of) for i in (0, 1))

        # Then pairwise improvement of the wire: a gate moves to another
        # unused spare of its kind, or swaps with a gate of its kind, while
        # that shortens the half-perimeter sum of the patch's nets, whose
        # fixed ends are the released pins and the flags.
        fixed = defaultdict(list)
        for name in {n for gate in gates for n in gate["pins"].values()}:
            if name in port_net and port_net[name] not in new_nets:
                net = port_net[name]
                fixed[name].append(plan.net_location(net))
            if name in moves:
                fixed[name].extend(plan.location(inst) for inst, _ in moves[name])
            for index, flag in spec["flags"].items():
                if name in (flag["q"], flag["d"]):
                    fixed[name].append(plan.location(flags[index]))
        members = defaultdict(set)
        for gate in gates:
            for name in gate["pins"].values():
                members[name].add(gate["name"])
        gates_by_name = {gate["name"]: gate for gate in gates}

        def net_length(name):
            points_of = list(fixed[name]) + [plan.location(placed[g]) for g in members[name]]
            if len(points_of) < 2:
                return 0.0
            xs = [p[0] for p in points_of]
            ys = [p[1] for p in points_of]
            return (max(xs) - min(xs)) + (max(ys) - min(ys))

        def gate_length(*names):
            nets_of = set()
            for name in names:
                nets_of |= set(gates_by_name[name]["pins"].values())
            return sum(net_length(net) for net in nets_of)

        for _ in range(20):
            improved = False
            for gate in sorted(gates, key=lambda g: g["name"]):
                name = gate["name"]
                current = placed[name]
                before = gate_length(name)
                best = (before, None, None)
                for spare in plan.unused_spares(region, gate["master"]):
                    placed[name] = spare
                    length = gate_length(name)
                    if length < best[0] - 0.5:
                        best = (length, spare, None)
                placed[name] = current
                for other in gates:
                    if other is gate or other["master"] != gate["master"]:
                        continue
                    pair_before = gate_length(name, other["name"])
                    placed[name], placed[other["name"]] = placed[other["name"]], placed[name]
                    pair_after = gate_length(name, other["name"])
                    placed[name], placed[other["name"]] = placed[other["name"]], placed[name]
                    gain = pair_before - pair_after
                    if gain > 0.5 and before - gain < best[0]:
                        best = (before - gain, None, other["name"])
                if best[1] is not None:
                    plan.used_spares.discard(current)
                    plan.used_spares.add(best[1])
                    placed[name] = best[1]
                    improved = True
                elif best[2] is not None:
                    placed[name], placed[best[2]] = placed[best[2]], placed[name]
                    improved = True
            if not improved:
                break
        total = sum(net_length(name) for name in members)
        plan.report.append(f"  patch wire, half-perimeter sum: {total:,.0f} um")
        for gate in gates:
            spare = placed[gate["name"]]
            plan.report.append(f"  gate {gate['name']:<6} {gate['master']:<16} -> {spare} "
                               f"({math.dist(plan.location(spare), gate_target(gate)):.1f} um from its target)")

        # Spare buffers: a net of the released top that the patch would load
        # past the fanout limit feeds the patch's pins through a buffer among
        # them. Then, farthest first, a patch net that reaches over
        # BUFFER_REACH from its gate to a load gets the spare buffer of that
        # gate's own group, if it is free; a buffer further off would only
        # add a second long wire.
        def take_buffer(point, within=None):
            candidates = plan.unused_spares(region, "sg13g2_buf_4")
            if not candidates:
                return None
            buffer = plan.nearest(candidates, point)
            if within is not None and math.dist(plan.location(buffer), point) > within:
                return None
            plan.used_spares.add(buffer)
            return buffer

        def buffer_released(name, pins, point, why):
            net = port_net[name]
            buffer = take_buffer(point)
            if buffer is None:
                return False
            buffered = f"eco_{region}_{re.sub(r'[^A-Za-z0-9]', '_', name)}_buffered"
            new_nets.append(buffered)
            for gate, pin in pins:
                gate["pins"][pin] = buffered
            port_net[buffered] = buffered
            plan.connect(buffer, "A", net)
            plan.connect(buffer, "X", buffered)
            plan.report.append(f"  buffer {buffer} drives the patch's {len(pins)} loads of {net} ({name}), {why}")
            return True

        uses = defaultdict(list)
        for gate in gates:
            for pin, name in gate["pins"].items():
                if name in port_net and port_net[name] not in new_nets \
                        and plan.directions[gate["master"]].get(pin) == "INPUT":
                    uses[name].append((gate, pin))
        far = []
        for name, pins in sorted(uses.items()):
            net = port_net[name]
            source = plan.net_location(net)
            reach = max(math.dist(source, plan.location(placed[gate["name"]])) for gate, _ in pins)
            if plan.fanout(net) + len(pins) > FANOUT_LIMIT:
                points_of = [plan.location(placed[gate["name"]]) for gate, _ in pins]
                point = tuple(sum(p[i] for p in points_of) / len(points_of) for i in (0, 1))
                if not buffer_released(name, pins, point, "over the fanout limit"):
                    fail(f"no unused spare buffer in {region} for {net}")

        def load_points(name):
            points_of = []
            for gate in gates:
                for pin, other in gate["pins"].items():
                    if other == name and plan.directions[gate["master"]].get(pin) == "INPUT":
                        points_of.append(plan.location(placed[gate["name"]]))
            points_of.extend(plan.location(inst) for inst, _ in moves.get(name, []))
            for index, flag in spec["flags"].items():
                if flag["d"] == name:
                    points_of.append(plan.location(flags[index]))
            return points_of

        for gate in gates:
            for pin, name in gate["pins"].items():
                if plan.directions[gate["master"]].get(pin) != "OUTPUT":
                    continue
                driver = plan.location(placed[gate["name"]])
                reach = max((math.dist(driver, point) for point in load_points(name)), default=0.0)
                if reach > BUFFER_REACH:
                    # the weaker the gate, the more a buffer gains
                    weight = reach * DRIVE_WEIGHT.get(gate["master"], 1.0)
                    far.append((weight, reach, name, (gate, pin), driver))

        unbuffered = []
        for _, reach, name, pins, point in sorted(far, key=lambda entry: (-entry[0], entry[2])):
            gate, pin = pins
            buffer = take_buffer(point, within=BUFFER_NEAR)
            if buffer is None:
                unbuffered.append(f"{name} ({reach:.0f} um)")
                continue
            source = f"{name.strip('_')}_source"
            gate["pins"][pin] = source
            new_nets.append(net_of(source))
            gates.append({"name": f"buffer_{name}", "master": "sg13g2_buf_4", "pins": {"A": source, "X": name}})
            placed[f"buffer_{name}"] = buffer
            plan.report.append(f"  buffer {buffer} drives {name}, {reach:.0f} um from {placed[gate['name']]}")
        if unbuffered:
            plan.report.append(f"  no free spare buffer beside the gate of {len(unbuffered)} far nets: {', '.join(unbuffered)}")

        # Edits: new nets, gates, moved pins, flags
        for gate in gates:
            spare = placed[gate["name"]]
            for pin, name in gate["pins"].items():
                plan.connect(spare, pin, net_of(name))
            for pin, value in gate.get("constants", {}).items():
                plan.tie(spare, pin, value, region)
        for bit, pins in moves.items():
            for inst, pin in pins:
                plan.connect(inst, pin, port_net[bit])

        for index, flag in spec["flags"].items():
            flop = flags[index]
            beside = flag["beside"]
            point = plan.location(flop)
            clock = plan.pin_net.get((beside, "CLK"))
            if clock is None:
                fail(f"{beside} has no clock net for its flag")
            match = re.match(r"clknet_leaf_\d+_(.+)$", clock)
            if not match:
                fail(f"{beside} is not clocked by a leaf of the tree ({clock})")
            root = match.group(1)
            root_driver = plan.driver(root)
            root_master = plan.components[root_driver[0]]["master"] if root_driver and root_driver[0] != "PIN" else "port"
            if "lgcp" in root_master:
                fail(f"clock root {root} of {beside} is a clock gate")
            leaves = [net for net in plan.nets if re.fullmatch(r"clknet_leaf_\d+_" + re.escape(root), net)
                      and plan.fanout(net) < FANOUT_LIMIT]
            if not leaves:
                fail(f"no leaf of clock {root} with fanout to spare for the flag beside {beside}")
            leaf = min(leaves, key=lambda net: (math.dist(plan.net_location(net), point), net))

            own_reset = plan.pin_net.get((beside, "RESET_B"))
            if own_reset is None or plan.tie_net(own_reset):
                fail(f"{beside} has no reset net for its flag")
            resets = [net for net in plan.copies(own_reset)
                      if not plan.tie_net(net) and plan.fanout(net) < FANOUT_LIMIT]
            if not resets:
                fail(f"no copy of {own_reset}, the reset of {beside}, with fanout to spare")
            reset = min(resets, key=lambda net: (math.dist(plan.net_location(net), point), net))

            enables = sorted({net for (inst, pin), net in plan.pin_net.items()
                              if pin == "SCE" and not inst.startswith(SPARE_PREFIX)
                              and plan.components.get(inst, {}).get("master", "").startswith("sg13g2_sdf")})
            enables = [net for net in enables if not plan.tie_net(net) and plan.fanout(net) < FANOUT_LIMIT]
            if not enables:
                fail(f"no scan enable net with fanout to spare for the flag beside {beside}")
            enable = min(enables, key=lambda net: (math.dist(plan.net_location(net), point), net))

            # Scan link: a register whose output feeds the next one's scan
            # input, both on leaves of the same clock root
            def on_root(inst):
                net = plan.pin_net.get((inst, "CLK"), "")
                return re.fullmatch(r"clknet_leaf_\d+_" + re.escape(root), net) is not None
            links = []
            for inst, component in plan.components.items():
                if not component["master"].startswith("sg13g2_sdf") or inst.startswith(SPARE_PREFIX):
                    continue
                if not on_root(inst):
                    continue
                q = plan.pin_net.get((inst, "Q"))
                if q is None:
                    continue
                for load, pin in plan.nets[q]:
                    if pin == "SCD" and load != "PIN" and on_root(load):
                        cost = math.dist(plan.location(inst), point) + math.dist(plan.location(load), point)
                        links.append((cost, inst, load, q))
            if not links:
                fail(f"no scan link on clock {root} near {flop}")
            links.sort()
            _, before, after, q_before = links[0]

            q_net = port_net[flag["q"]]
            d_net = port_net[flag["d"]]
            plan.connect(flop, "CLK", leaf)
            plan.connect(flop, "RESET_B", reset)
            plan.connect(flop, "SCE", enable)
            plan.connect(flop, "SCD", q_before)
            plan.connect(flop, "D", d_net)
            plan.connect(flop, "Q", q_net)
            plan.connect(after, "SCD", q_net)
            plan.report.append(f"  flag {index}: clock {leaf} (root {root}, driven by {root_master}), reset {reset}, "
                               f"scan enable {enable}, scan link {before} -> {flop} -> {after}")

    # Every new net driven once
    for net in sorted(set(new_nets)):
        drivers = [pin for pin in plan.nets.get(net, []) if pin[0] == "PIN" or plan.is_output(*pin)]
        if len(drivers) != 1:
            fail(f"new net {net} has {len(drivers)} drivers")

    # Fanout of every net that gains loads
    over = []
    for net in sorted(plan.touched):
        if plan.fanout(net) > FANOUT_LIMIT and not plan.tie_net(net):
            over.append(f"{net} ({plan.fanout(net)})")
    plan.report.append(f"nets touched: {len(plan.touched)}, new nets: {len(set(new_nets))}, "
                       f"spares used: {len(plan.used_spares)}")
    for net in sorted(plan.touched):
        if net not in new_nets and not plan.tie_net(net):
            plan.report.append(f"  {net}: {len(before_loads.get(net, []))} loads before, {plan.fanout(net)} after")
    with open(args.tcl, "w") as handle:
        handle.write("# generated by scripts/eco_plan.py from the routed top, the patch netlists and "
                     f"{args.points}\n")
        for net in sorted(set(new_nets)):
            handle.write(f"eco_net {{{net}}}\n")
        handle.write("\n".join(plan.tcl) + "\n")
        handle.write("set eco_touched_nets {\n" + "".join(f"    {{{net}}}\n" for net in sorted(plan.touched)) + "}\n")
        handle.write("set eco_used_spares {\n" + "".join(f"    {{{name}}}\n" for name in sorted(plan.used_spares)) + "}\n")
    # For the pictures of the changed area: the nets, and a box a region
    # around the spares it used
    folder = Path(args.tcl).parent
    (folder / "touched_nets.txt").write_text("".join(f"{net}\n" for net in sorted(plan.touched)))
    with open(folder / "areas.txt", "w") as handle:
        for region in points["regions"]:
            places = [plan.location(name) for name in plan.used_spares if name.startswith(f"{SPARE_PREFIX}{region}_")]
            if not places:
                plan.report.append(f"region {region} uses no spares and has no area to draw")
                continue
            xs = [p[0] for p in places]
            ys = [p[1] for p in places]
            margin = 60.0
            handle.write(f"{region} {min(xs) - margin:.0f} {min(ys) - margin:.0f} "
                         f"{max(xs) + margin:.0f} {max(ys) + margin:.0f}\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(plan.report) + "\n")
    print("\n".join(plan.report))
    if over:
        fail("fanout over the limit of 8: " + ", ".join(over))
    print(f"PASS  eco_plan: {len(plan.used_spares)} spares, {len(plan.touched)} nets touched")


if __name__ == "__main__":
    main()
