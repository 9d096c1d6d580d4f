#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# integration_figures.py    Tables of the integration notes
# -----------------------------------------------------------------------------

import argparse
import csv
import json
import os
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402
import supply_sources  # noqa: E402

MODES = ["func", "func160", "shift", "capture"]
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
PARTITION_MODE = {"func": "func", "func160": "func160", "shift": "shift", "capture": "func"}
PARTITIONS = ["u_trx_n0", "u_trx_n1", "u_trx_c0", "u_trx_c1"]
SUPPLY_VOLTS = 1.2
SESSION_TOLERANCE_NS = 0.01
EDGE_UM = 1.0
KEEP_OUT_UM = 400.0

STA_KINDS = {"sdc", "call", "cell", "cell_arc", "clock", "diode", "end", "loaded", "macro_pin", "nearest",
             "port", "reference", "register", "sink", "slack", "width", "worst", "warning"}

INTERFACES = [
    ("afe_n0_*", r"afe_n0_"), ("afe_n1_*", r"afe_n1_"), ("afe_c0_*", r"afe_c0_"), ("afe_c1_*", r"afe_c1_"),
    ("phase_*", r"phase_"), ("clk_core", r"clk_core$"), ("clk_host", r"clk_host$"), ("clk_scan", r"clk_scan$"),
    ("rst_*", r"rst_"), ("host_*", r"host_"), ("scan_*", r"scan_"), ("test_mode", r"test_mode$"),
]


class FigureError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise FigureError(f"missing file {path}")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise FigureError(f"{where}: not a number: {text!r}") from None


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def table(title, source, header, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
    print(f".. {title}")
    print(f".. from {source}")
    print()
    print(".. table::")
    print()
    for text in [rule, line(header), rule] + [line(row) for row in rows] + [rule]:
        print(f"   {text}")
    print()


def um(value):
    return f"{value:,.2f}"


def ns(value):
    return f"{value:.3f}"


# -----------------------------------------------------------------------------
# Sign-off timing facts
# -----------------------------------------------------------------------------

def read_sta(path):
    facts = {"clocks": {}, "sinks": {}, "slacks": [], "port_slacks": [], "delays": defaultdict(set)}
    for count, line in enumerate(need(path).read_text().splitlines(), 1):
        words = line.split("\t")
        where = f"{path}:{count}"
        if words[0] not in STA_KINDS:
            raise FigureError(f"{where}: unknown record {words[0]!r}")
        if words[0] == "clock":
            if len(words) != 5:
                raise FigureError(f"{where}: unparsed clock record")
            facts["clocks"][words[1]] = {"period": number(words[2], where), "source": words[4]}
        elif words[0] == "sink":
            if len(words) != 4:
                raise FigureError(f"{where}: unparsed sink record")
            facts["sinks"][words[2]] = (words[1], number(words[3], where))
        elif words[0] == "slack":
            if len(words) != 7 or words[1] not in ("max", "min"):
                raise FigureError(f"{where}: unparsed slack record")
            facts["slacks"].append((words[5], words[6]))
            facts["port_slacks"].append((words[1], number(words[4], where), words[5], words[6]))
        elif words[0] == "sdc" and words[1] in ("set_input_delay", "set_output_delay"):
            clocks = [word[7:] for word in words if word.startswith("clocks:")]
            if len(clocks) != 1 or not words[-1].startswith("ports:"):
                raise FigureError(f"{where}: unparsed {words[1]} record")
            facts["delays"][words[-1][6:]].add(clocks[0])
    if not facts["clocks"] or not facts["sinks"]:
        raise FigureError(f"{path}: no clock or no clock sink")
    return facts


def port_registers(facts, prefix=""):
    """Clock pins of the registers on port-budget paths, by clock, as the sign-off command counts them."""
    clock_pin = {pin.rsplit("/", 1)[0]: pin for pin in facts["sinks"]}
    found = defaultdict(set)
    for end, start in facts["slacks"]:
        for port, pin in ((start, end), (end, start)):
            if port not in facts["delays"] or not port.startswith(prefix) or "/" not in pin:
                continue
            register = clock_pin.get(pin.rsplit("/", 1)[0])
            if register and facts["sinks"][register][0] in facts["delays"][port]:
                found[facts["sinks"][register][0]].add(register)
    return found


def read_session(path):
    session = {"registers": {}, "partitions": {}}
    for count, line in enumerate(need(path).read_text().splitlines(), 1):
        words = line.split("\t")
        where = f"{path}:{count}"
        if words[0] in ("mode", "corner") and len(words) == 2:
            session[words[0]] = words[1]
        elif words[0] == "clock" and len(words) == 3:
            number(words[2], where)
        elif words[0] == "register" and len(words) == 4:
            session["registers"][words[2]] = (words[1], number(words[3], where))
        elif words[0] == "partition" and len(words) == 4:
            session["partitions"][words[2].split("/")[0]] = (words[1], number(words[3], where))
        else:
            raise FigureError(f"{where}: unparsed line")
    if sorted(session["partitions"]) != sorted(PARTITIONS):
        raise FigureError(f"{path}: partition clock pins {sorted(session['partitions'])}")
    return session


def clock_tables(signoff, top, partition, clocks):
    top_rows, partition_rows = [], []

    # A register counts as an AFE port register if any run of the partition
    # times it from or to an AFE port, so that every row has the same set.
    inners, inner_ports = {}, set()
    for mode in sorted(set(PARTITION_MODE.values())):
        for corner_name in CORNERS.values():
            inner = inners[(mode, corner_name)] = read_sta(signoff / partition / "timing" / mode / corner_name / "sta.tsv")
            inner_ports |= {pin for pins in port_registers(inner, "afe_").values() for pin in pins}
    if not inner_ports:
        raise FigureError("no AFE port registers in the partition")

    for mode in MODES:
        for corner, corner_name in CORNERS.items():
            facts = read_sta(signoff / top / "timing" / mode / corner_name / "sta.tsv")
            session = read_session(clocks / f"{mode}_{corner}.tsv")

            # The session must see the tree as the sign-off command did
            worst = max(abs(session["registers"][pin][1] - arrival) for pin, (_, arrival) in facts["sinks"].items()
                        if pin.endswith("/CLK") and pin in session["registers"])
            if worst > SESSION_TOLERANCE_NS:
                raise FigureError(f"{mode} {corner}: session arrivals differ from the sign-off's by {worst:.3f} ns")

            ports = port_registers(facts)
            for clock in sorted(facts["clocks"]):
                arrivals = [arrival for name, arrival in facts["sinks"].values() if name == clock]
                behind = [facts["sinks"][pin][1] for pin in ports.get(clock, [])]
                if not arrivals or not behind:
                    raise FigureError(f"{mode} {corner}: no registers or no port registers on {clock}")
                top_rows.append([f"``{clock}``", mode, corner, len(arrivals), ns(statistics.mean(arrivals)),
                                 len(behind), ns(min(behind)), ns(max(behind)), ns(max(behind) - min(behind))])

            # AFE port registers stand inside the partitions, behind their clock pins
            inner = inners[(PARTITION_MODE[mode], corner_name)]
            inner_mean = statistics.mean(arrival for _, arrival in inner["sinks"].values())
            pins = [session["partitions"][name][1] for name in PARTITIONS]
            inner_arrivals = [inner["sinks"][pin][1] for pin in inner_ports]
            afe = defaultdict(list)
            for side, slack, end, start in facts["port_slacks"]:
                if end.startswith("afe_") or start.startswith("afe_"):
                    afe[side].append(slack)
            if not afe["max"] or not afe["min"]:
                raise FigureError(f"{mode} {corner}: no AFE port paths in the top's timing")
            partition_rows.append([mode, corner, ns(min(pins)), ns(max(pins)), ns(inner_mean), len(inner_ports),
                                   ns(min(pins) + min(inner_arrivals)), ns(max(pins) + max(inner_arrivals)),
                                   ns(max(pins) + max(inner_arrivals) - min(pins) - min(inner_arrivals)),
                                   ns(min(afe["max"])), ns(min(afe["min"]))])
    order = {name: place for place, name in enumerate(["``clk_core``", "``clk_host``", "``clk_scan``"] + MODES + list(CORNERS))}
    top_rows.sort(key=lambda row: (order[row[0]], order[row[1]], order[row[2]]))
    table("Clock arrivals at the top's registers", f"{signoff / top}/timing/*/*/sta.tsv",
          ["Clock", "Mode", "Corner", "Registers", "Mean (ns)", "Port registers", "Earliest (ns)", "Latest (ns)",
           "Spread (ns)"], top_rows)
    table("Clock arrivals at the AFE port registers in the partitions",
          f"{clocks}/*.tsv, {signoff / partition}/timing/*/*/sta.tsv and {signoff / top}/timing/*/*/sta.tsv",
          ["Mode", "Corner", "Clock pins, earliest (ns)", "Clock pins, latest (ns)", "Inner mean (ns)", "AFE registers", "Earliest (ns)",
           "Latest (ns)", "Spread (ns)", "AFE setup slack (ns)", "AFE hold slack (ns)"], partition_rows)


# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

def read_layout(build):
    top_def = need(build / "itacare/results/ihp-sg13g2/itacare/base/6_final.def")
    partition_def = need(build / "trx/results/ihp-sg13g2/trx/base/6_final.def")
    abstract = need(build / "trx/abstract/trx.lef")
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef"
    srams = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    lefs = [need(platform / "sg13g2_tech.lef"), need(platform / "sg13g2_stdcell.lef"),
            *sorted(srams.glob("RM_IHPSG13_2P_*.lef"))]
    masters, _ = check_floorplan.read_lefs(lefs + [abstract])
    layout = {"top_def": top_def, "partition_def": partition_def, "masters": masters,
              "top": check_floorplan.read_def(top_def), "partition": check_floorplan.read_def(partition_def)}
    for level in ("top", "partition"):
        design = layout[level]
        missing = {component["master"] for component in design["components"].values()} - masters.keys()
        if missing:
            raise FigureError(f"{level}: no LEF for {sorted(missing)[:5]}")
        unplaced = [name for name, component in design["components"].items() if component["at"] is None]
        if unplaced:
            raise FigureError(f"{level}: unparsed placement of {unplaced[:5]}")
    return layout


def blockages(path):
    text = path.read_text()
    section = re.search(r"^BLOCKAGES\s+(\d+)\s*;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if not section:
        raise FigureError(f"{path}: no BLOCKAGES section")
    found = []
    for statement in [part.strip() for part in section[2].split(";") if part.strip()]:
        match = re.fullmatch(r"-\s+PLACEMENT\s+RECT\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", statement)
        if not match:
            raise FigureError(f"{path}: unparsed blockage {statement[:60]!r}")
        found.append(tuple(int(value) for value in match.groups()))
    if len(found) != int(section[1]):
        raise FigureError(f"{path}: {len(found)} blockages of {section[1]}")
    return found


def outline_tables(layout):
    top, partition = layout["top"], layout["partition"]
    scale = top["scale"]
    x0, y0, x1, y1 = (value / scale for value in top["die"])
    width, height = x1 - x0, y1 - y0
    corner = [box for box in blockages(layout["top_def"]) if box[2] / scale == x1 and box[3] / scale == y1]
    if len(corner) != 1:
        raise FigureError("no single blockage at the northeast corner")
    bx0, by0, bx1, by1 = (value / scale for value in corner[0])
    kx0, ky0 = x1 - KEEP_OUT_UM, y1 - KEEP_OUT_UM
    if bx0 > kx0 or by0 > ky0:
        raise FigureError(f"the northeast blockage from ({bx0}, {by0}) does not cover the keep-out")
    px0, py0, px1, py1 = (value / partition["scale"] for value in partition["die"])
    rows = [["Die", f"{um(width)} x {um(height)} um ({width / height:.3f}:1)"],
            ["Partition outline", f"{um(px1 - px0)} x {um(py1 - py0)} um"],
            ["Keep-out", f"x {um(kx0)} to {um(x1)}, y {um(ky0)} to {um(y1)} um"],
            ["Northeast placement blockage", f"x {um(bx0)} to {um(bx1)}, y {um(by0)} to {um(by1)} um "
                                             f"({um(bx1 - bx0)} x {um(by1 - by0)} um)"]]
    for name in PARTITIONS:
        component = top["components"].get(name)
        if not component:
            raise FigureError(f"no partition {name} in the top")
        x, y = (value / scale for value in component["at"])
        rows.append([f"``{name}``", f"origin ({um(x)}, {um(y)}) um, {component['orient']}"])
    table("Outline", layout["top_def"], ["Item", "Value"], rows)
    return x0, y0, x1, y1


def pin_tables(layout, die):
    top = layout["top"]
    scale = top["scale"]
    x0, y0, x1, y1 = die
    groups = {name: [] for name, _ in INTERFACES}
    for pin, view in top["pins"].items():
        if view["use"] in ("POWER", "GROUND"):
            continue
        group = next((name for name, pattern in INTERFACES if re.match(pattern, pin)), None)
        if group is None or view["rect"] is None:
            raise FigureError(f"pin {pin}: no interface or no shape")
        rx0, ry0, rx1, ry1 = (value / scale for value in view["rect"])
        x, y = (rx0 + rx1) / 2, (ry0 + ry1) / 2
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get)
        if distances[edge] > EDGE_UM:
            raise FigureError(f"pin {pin} at ({x:.2f}, {y:.2f}) is on no edge")
        along = y if edge in ("west", "east") else x
        groups[group].append((pin, edge, view["layer"], along, x, y))

    rows, clock_rows = [], []
    for name, members in groups.items():
        if not members:
            raise FigureError(f"no pins of {name}")
        edges = sorted({member[1] for member in members})
        layers = sorted({member[2] for member in members})
        low, high = min(member[3] for member in members), max(member[3] for member in members)
        axis = "y" if edges[0] in ("west", "east") else "x"
        span = f"{axis} {um(low)}" if low == high else f"{axis} {um(low)} to {um(high)}"
        rows.append([f"``{name}``", len(members), ", ".join(edges), ", ".join(layers), span])
        if name.startswith("clk_"):
            pin, edge, layer, _, x, y = members[0]
            clock_rows.append([f"``{pin}``", edge, layer, f"({um(x)}, {um(y)})"])
    table("Pins by interface", layout["top_def"], ["Pins", "Count", "Edge", "Layer", "Position (um)"], rows)
    table("Clock entry", layout["top_def"], ["Pin", "Edge", "Layer", "Centre (um)"], clock_rows)


# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

class Recorder:
    def __init__(self):
        self.results = {}

    def result(self, name, faults, text):
        self.results[name] = (faults, text)

    def note(self, name, text):
        pass


def chain_lengths(design, masters, level):
    recorder = Recorder()
    check_floorplan.check_chains(recorder, level, design, masters)
    faults, text = recorder.results.get("scan chains", (["no result"], ""))
    match = re.fullmatch(r"(\d+) chains of ([\d, ]+) registers", text)
    if faults or not match:
        raise FigureError(f"{level} scan chains: {faults or text}")
    return [int(value) for value in match[2].split(", ")]


def traced_port(design, masters, start_net, towards):
    """The partition pin that a top scan port reaches through buffers."""
    nets, components = design["nets"], design["components"]
    net_of = {member: net for net, members in nets.items() for member in members}
    waiting, seen = [start_net], set()
    while waiting:
        net = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in nets.get(net, []):
            if instance in PARTITIONS:
                return instance, pin
            if instance == "PIN":
                continue
            pins = {name: view for name, view in masters[components[instance]["master"]]["pins"].items()
                    if view["use"] not in ("POWER", "GROUND")}
            if len(pins) == 2 and pins[pin]["direction"] == towards:
                other = next(name for name in pins if name != pin)
                if (instance, other) in net_of:
                    waiting.append(net_of[(instance, other)])
    return None, None


def scan_tables(layout, signoff, top_run):
    top, partition, masters = layout["top"], layout["partition"], layout["masters"]
    top_lengths = chain_lengths(top, masters, "itacare")
    inner_lengths = chain_lengths(partition, masters, "trx")
    net_of = {member: net for net, members in top["nets"].items() for member in members}
    index = lambda name: int(re.search(r"\[(\d+)\]", name)[1])
    ports = sorted((pin for pin in top["pins"] if pin.startswith("scan_in[")), key=index)
    owners, own = {}, iter(top_lengths)
    for port in ports:
        instance, pin = traced_port(top, masters, net_of[("PIN", port)], "INPUT")
        out_port = f"scan_out[{index(port)}]"
        out_instance, out_pin = traced_port(top, masters, net_of[("PIN", out_port)], "OUTPUT")
        if (instance, pin and index(pin)) != (out_instance, out_pin and index(out_pin)):
            raise FigureError(f"{port} reaches {instance} {pin}, but {out_port} comes from {out_instance} {out_pin}")
        if instance is None:
            owners.setdefault("top", []).append((index(port), None, next(own)))
        else:
            owners.setdefault(instance, []).append((index(port), index(pin), inner_lengths[index(pin)]))
    if next(own, None) is not None:
        raise FigureError("more top chains than top scan ports left for them")

    rows = []
    for owner, chains in owners.items():
        numbers = [chain[0] for chain in chains]
        if numbers != list(range(numbers[0], numbers[-1] + 1)):
            raise FigureError(f"scan ports of {owner} are not contiguous: {numbers}")
        chain = "Top" if owner == "top" else f"``{owner}``, ``scan_in[{chains[-1][1]}:{chains[0][1]}]``"
        rows.append([f"``scan_in[{numbers[-1]}:{numbers[0]}]``", chain,
                     ", ".join(str(chain[2]) for chain in reversed(chains))])
    table("Scan chains", f"{layout['top_def']} and {layout['partition_def']}",
          ["Ports", "Chains", "Registers, highest port first"], rows)

    facts = read_sta(signoff / top_run / "timing/shift/slow_1p08V_125C/sta.tsv")
    period = facts["clocks"]["clk_scan"]["period"]
    longest = max(chain[2] for chains in owners.values() for chain in chains)
    table("Scan shift", f"{signoff / top_run}/timing/shift/slow_1p08V_125C/sta.tsv",
          ["Item", "Value"],
          [["``clk_scan`` period", f"{period:g} ns ({1e3 / period:g} MHz)"],
           ["Longest chain", f"{longest} registers"],
           ["Shift of one pattern", f"{longest * period / 1e3:.2f} us"]])


# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

def spare_tables(layout):
    rows = []
    for level, key in (("top", "top"), ("partition", "partition")):
        design = layout[key]
        scale = design["scale"]
        places = defaultdict(lambda: {"groups": set(), "cells": Counter(), "points": []})
        for name, component in design["components"].items():
            if not name.startswith("spare_"):
                continue
            match = re.match(r"spare_(.+?)_(\d+)_(\d+)_", name)
            if not match:
                raise FigureError(f"unparsed spare cell name {name}")
            place = places[match[1]]
            place["groups"].add((match[2], match[3]))
            place["cells"][component["master"].removeprefix("sg13g2_")] += 1
            place["points"].append(tuple(value / scale for value in component["at"]))
        if not places:
            raise FigureError(f"no spare cells in the {level}")
        for name, place in sorted(places.items()):
            xs, ys = [point[0] for point in place["points"]], [point[1] for point in place["points"]]
            ties = sum(count for cell, count in place["cells"].items() if cell.startswith("tie"))
            logic = ", ".join(f"{cell} {count}" for cell, count in sorted(place["cells"].items())
                              if not cell.startswith("tie"))
            where = "Each partition" if level == "partition" else (
                f"AFE strip of ``{name}``" if name.startswith("u_trx_") else f"{name.capitalize()} region")
            rows.append([where, len(place["groups"]), logic, ties,
                         f"x {um(min(xs))} to {um(max(xs))}, y {um(min(ys))} to {um(max(ys))}"])
    table("Spare-cell groups", f"{layout['top_def']} and {layout['partition_def']}",
          ["Place", "Groups", "Cells", "Tie cells", "Extent (um)"], rows)


# -----------------------------------------------------------------------------
# Supply
# -----------------------------------------------------------------------------

def tap_currents(ir, net):
    """Current leaving each source box of a rail, from the solver's resistor currents."""
    script = need(ir / f"{net}.tcl").read_text()
    match = re.search(r"^set ::so::sources \[list (.*)\]$", script, re.M)
    if not match:
        raise FigureError(f"{ir / net}.tcl: no sources")
    boxes = [(layer, [int(value) / 1000 for value in box.replace('"', "").split()])
             for layer, box in re.findall(r'\[list "(\w+)" \[list ([^\]]*)\]\]', match[1])]
    currents = [0.0] * len(boxes)

    def inside(box, layer, x, y):
        return layer == box[0] and box[1][0] <= x <= box[1][2] and box[1][1] <= y <= box[1][3]

    path = need(ir / f"{net}.current.csv")
    with path.open() as stream:
        rows = csv.reader(stream)
        if next(rows, None) != ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer",
                                "Node1 X location", "Node1 Y location", "Current"]:
            raise FigureError(f"{path}: unexpected header")
        for count, row in enumerate(rows, 2):
            if len(row) != 7:
                raise FigureError(f"{path}:{count}: unparsed line")
            if boxes[0][0] not in (row[0], row[3]):
                continue
            one = (row[0], number(row[1], path), number(row[2], path))
            two = (row[3], number(row[4], path), number(row[5], path))
            for index, box in enumerate(boxes):
                if inside(box, *one) != inside(box, *two):
                    currents[index] += number(row[6], f"{path}:{count}")
    return boxes, currents


def supply_tables(layout, power):
    taps = supply_sources.read_taps(layout["top_def"])
    report = json.loads(need(power / "report.json").read_text())
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw", "ir_drop_pct"):
        if key not in figures:
            raise FigureError(f"{power}/report.json: no {key}")
    rows = []
    for net in ("VDD", "VSS"):
        boxes, currents = tap_currents(power / "ir", net)
        if len(boxes) != len(taps[net]):
            raise FigureError(f"{net}: {len(taps[net])} taps in the DEF, {len(boxes)} in the drop analysis")
        # Both lists run north before south and west to east within an edge
        order = sorted(range(len(boxes)), key=lambda i: (-boxes[i][1][1], boxes[i][1][0]))
        for (layer, x, y), index in zip(taps[net], order):
            edge = "north" if y > layout["top"]["die"][3] / layout["top"]["scale"] / 2 else "south"
            rows.append([net, edge, layer, f"({um(x)}, {um(y)})", f"{currents[index] * 1e3:.2f}"])
        total = sum(currents) * 1e3
        expected = figures["power_mw"] / SUPPLY_VOLTS
        if abs(total - expected) > 0.01 * expected:
            raise FigureError(f"{net}: taps carry {total:.2f} mA, the power gives {expected:.2f} mA")
    table("Supply taps", f"{layout['top_def']}; currents from {power}/ir",
          ["Rail", "Edge", "Layer", "Centre (um)", "Current (mA)"], rows)
    table("Workload power and drop", f"{power}/report.json",
          ["Item", "Value"],
          [["Power at the workload", f"{figures['power_mw']:.2f} mW"],
           ["Current per rail", f"{figures['power_mw'] / SUPPLY_VOLTS:.2f} mA"],
           ["Macro power (partitions and SRAMs)", f"{figures['macro_power_mw']:.2f} mW"],
           ["Sign-off static drop, top", f"{figures['ir_drop_pct']:.2f}%"]])


def drop_table(drop):
    path = need(drop / "summary.txt")
    places, notes, verdict = defaultdict(dict), [], None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[:2] == ["rail", "where"]:
            continue
        if words[0] in ("VDD", "VSS") and words[1] == "worst":
            notes.append(line)
        elif words[0] in ("VDD", "VSS") and len(words) >= 4 and re.fullmatch(r"[\d.]+", words[-1]):
            places[" ".join(words[1:-2])][words[0]] = (words[-2], words[-1])
        elif words[0] == "power":
            notes.append(line)
        elif words[0] == "FLATDROP":
            verdict = line
        else:
            raise FigureError(f"{path}: unparsed line {line!r}")
    if not verdict or not places or any(len(rails) != 2 for rails in places.values()):
        raise FigureError(f"{path}: no result, or a place without both rails")
    rows = [[place, *rails["VDD"], *rails["VSS"]] for place, rails in places.items()]
    table("Flat static drop", f"{path}: {verdict}; " + "; ".join(notes),
          ["Where", "VDD (mV)", "VDD (%)", "VSS (mV)", "VSS (%)"], rows)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Print the tables of the integration notes.")
    parser.add_argument("build", type=Path, help="the flow's build folder, such as build/flow")
    parser.add_argument("signoff", type=Path, help="the folder of the sign-off runs")
    parser.add_argument("--top", default="itacare", help="the top's run in the sign-off folder")
    parser.add_argument("--partition", default="trx", help="the partition's run in the sign-off folder")
    parser.add_argument("--power", type=Path, help="a complete sign-off run of the top for power and drop; default its run here")
    parser.add_argument("--clocks", type=Path, required=True, help="the clock sessions' output")
    parser.add_argument("--drop", type=Path, required=True, help="the flat drop's output")
    args = parser.parse_args()

    try:
        layout = read_layout(args.build)
        die = outline_tables(layout)
        pin_tables(layout, die)
        clock_tables(args.signoff, args.top, args.partition, args.clocks)
        supply_tables(layout, args.power or args.signoff / args.top)
        drop_table(args.drop)
        scan_tables(layout, args.signoff, args.top)
        spare_tables(layout)
    except (FigureError, OSError, KeyError, ValueError) as error:
        print(f"FAIL  integration_figures: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
