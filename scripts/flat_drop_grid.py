#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# flat_drop_grid.py    Merged supply grid and powers of the whole chip
# -----------------------------------------------------------------------------

import argparse
import csv
import json
import re
import sys
from pathlib import Path

SUPPLY_V = 1.2
POWER_MATCH = 0.01
PROBE_SIZE = 1000

# x' = a x + b y, y' = c x + d y
ORIENTS = {
    "N":  (1, 0, 0, 1),
    "W":  (0, -1, 1, 0),
    "S":  (-1, 0, 0, -1),
    "E":  (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
    "FW": (0, 1, 1, 0),
    "FE": (0, -1, -1, 0),
}
ORIENT_NAMES = {matrix: name for name, matrix in ORIENTS.items()}
MIRRORS_ONLY = {"N", "S", "FN", "FS"}


class GridError(Exception):
    pass


# -----------------------------------------------------------------------------
# LEF sizes
# -----------------------------------------------------------------------------

def read_sizes(paths):
    sizes = {}
    units = 1000
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name is not None and name not in sizes:
                sizes[name] = (round(float(words[1]) * units), round(float(words[3]) * units))
    return sizes


# -----------------------------------------------------------------------------
# DEF sections
# -----------------------------------------------------------------------------

class Design:
    def __init__(self, path):
        self.path = path
        self.name = ""
        self.units = 0
        self.die = None
        self.rows = []
        self.vias = {}
        self.components = []
        self.pins = {}
        self.nets = {}
        self.read(Path(path))

    def read(self, path):
        if not path.is_file():
            raise GridError(f"missing DEF {path}")
        section = None
        statement = []
        for line in path.open(errors="replace"):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] == "DESIGN":
                    self.name = words[1]
                elif words[0] == "UNITS":
                    self.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    self.die = tuple(numbers[:4])
                elif words[0] == "ROW":
                    self.rows.append(words)
                elif words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if statement[0] == "-":
                self.keep(section, statement)
            statement = []
        if not self.units or self.die is None:
            raise GridError(f"{path}: no UNITS or DIEAREA")

    def keep(self, section, words):
        name = words[1]
        if section == "VIAS":
            self.vias[name] = words
        elif section == "COMPONENTS":
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED") and words[index + 1] == "(":
                    x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                    self.components.append((name, words[2], x, y, orient))
                    return
            raise GridError(f"{self.path}: component {name} is not placed")
        elif section == "PINS" and "USE" in words:
            use = words[words.index("USE") + 1]
            if use in ("POWER", "GROUND"):
                self.pins[name] = words
        elif section == "SPECIALNETS":
            self.nets[name] = words


def via_layers(words):
    index = words.index("LAYERS")
    return words[index + 1:index + 4]


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

class Placement:
    """Maps a partition's coordinates to the top's, as DEF places a macro."""

    def __init__(self, orient, x, y, width, height):
        self.orient = orient
        self.matrix = ORIENTS[orient]
        corners = [self.turn(px, py) for px in (0, width) for py in (0, height)]
        self.dx = x - min(corner[0] for corner in corners)
        self.dy = y - min(corner[1] for corner in corners)

    def turn(self, x, y):
        a, b, c, d = self.matrix
        return a * x + b * y, c * x + d * y

    def point(self, x, y):
        tx, ty = self.turn(x, y)
        return tx + self.dx, ty + self.dy

    def box(self, x0, y0, x1, y1):
        ax, ay = self.point(x0, y0)
        bx, by = self.point(x1, y1)
        return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)

    def cell(self, x, y, orient, size):
        width, height = size
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        x0, y0, _, _ = self.box(x, y, x + width, y + height)
        a, b, c, d = self.matrix
        e, f, g, h = ORIENTS[orient]
        combined = (a * e + b * g, a * f + b * h, c * e + d * g, c * f + d * h)
        return x0, y0, ORIENT_NAMES[combined]


# -----------------------------------------------------------------------------
# Special wiring
# -----------------------------------------------------------------------------

WIRING = ("ROUTED", "FIXED", "COVER")
PROPERTIES = ("USE", "SOURCE", "WEIGHT", "FIXEDBUMP", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE")


def routing(words):
    """Splits a special net's statement into its header and its wire entries."""
    body = words[:-1]
    header = []
    entries = []
    index = 0
    while index < len(body):
        word = body[index]
        following = body[index + 1] if index + 1 < len(body) else ""
        if word == "+" and following in WIRING:
            index += 2
        elif word == "NEW" and entries:
            index += 1
        elif word == "+" and following in PROPERTIES:
            header.extend(body[index:index + 3])
            index += 3
            continue
        elif not entries and word != "+":
            header.append(word)
            index += 1
            continue
        else:
            raise GridError(f"unexpected '{' '.join(body[index:index + 8])}' in special wiring")
        entry = []
        while index < len(body) and body[index] != "NEW" \
                and not (body[index] == "+" and index + 1 < len(body) and body[index + 1] in WIRING + PROPERTIES):
            entry.append(body[index])
            index += 1
        entries.append(entry)
    return header, entries


def move_entry(entry, placement, renamed):
    """Rewrites one wire entry (layer, width, options, points and vias) in the top's coordinates."""
    if {"RECT", "POLYGON", "VIA", "DO"} & set(entry):
        raise GridError(f"special wiring form not handled: {' '.join(entry[:10])}")
    out = entry[:2]
    index = 2
    while index < len(entry) and entry[index] == "+":
        out.extend(entry[index:index + 3])
        index += 3
    last = [None, None]
    while index < len(entry):
        word = entry[index]
        if word == "(":
            end = entry.index(")", index)
            values = entry[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = [x, y]
            tx, ty = placement.point(x, y) if placement else (x, y)
            out.extend(["(", str(tx), str(ty), *values[2:], ")"])
            index = end + 1
        else:
            if placement and placement.orient not in MIRRORS_ONLY:
                raise GridError(f"via {word} under a rotated partition is not handled")
            out.append(renamed.get(word, word))
            index += 1
    return out


def via_points(entry):
    points = []
    last = [None, None]
    index = 2
    while index < len(entry) and entry[index] == "+":
        index += 3
    while index < len(entry):
        if entry[index] == "(":
            end = entry.index(")", index)
            values = entry[index + 1:end]
            last = [last[0] if values[0] == "*" else int(values[0]),
                    last[1] if values[1] == "*" else int(values[1])]
            index = end + 1
        else:
            points.append((entry[index], last[0], last[1]))
            index += 1
    return points


# -----------------------------------------------------------------------------
# Powers
# -----------------------------------------------------------------------------

def read_powers(path):
    path = Path(path)
    if not path.is_file():
        raise GridError(f"missing power file {path}")
    powers = {}
    with path.open() as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            powers[row["instance"]] = float(row["total_w"])
    if not powers:
        raise GridError(f"{path}: no instances")
    return powers


def plain(name):
    return name.replace("\\", "")


def reference_power(path):
    path = Path(path)
    if not path.is_file():
        raise GridError(f"missing sign-off report {path}")
    figures = json.loads(path.read_text()).get("figures", {})
    if "power_mw" not in figures:
        raise GridError(f"{path}: no power_mw figure")
    return figures["power_mw"] / 1000.0


# -----------------------------------------------------------------------------
# Merge
# -----------------------------------------------------------------------------

def merge(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    top = Design(args.top_def)
    part = Design(args.partition_def)
    if top.units != part.units:
        raise GridError("the two DEFs have different units")
    sizes = read_sizes(args.lef)
    width, height = part.die[2] - part.die[0], part.die[3] - part.die[1]
    if part.die[:2] != (0, 0):
        raise GridError("the partition's die does not start at the origin")

    # Partition instances
    partitions = [(name, Placement(orient, x, y, width, height))
                  for name, master, x, y, orient in top.components if master == part.name]
    if len(partitions) != args.partitions:
        raise GridError(f"expected {args.partitions} instances of {part.name}, found {len(partitions)}")
    partition_names = {name for name, _ in partitions}

    # Via definitions, the partition's renamed. A partition that is not placed
    # N keeps its vias only where they are symmetric about their own origin.
    renamed = {name: f"{part.name}_{name}" for name in part.vias}
    turned = [name for name, placement in partitions if placement.orient != "N"]
    for name, words in part.vias.items():
        if turned and {"ORIGIN", "OFFSET", "PATTERN", "RECT", "POLYGON"} & set(words):
            raise GridError(f"via {name} is not symmetric, and {turned[0]} is not placed N")
    vias = [" ".join(words[:-1]) for words in top.vias.values()]
    vias += [" ".join(["-", renamed[name], *words[2:-1]]) for name, words in part.vias.items()]

    # Cells and their powers
    top_powers = read_powers(args.top_power)
    part_powers = read_powers(args.partition_power)
    components = []
    powers = []
    missing = []
    for name, master, x, y, orient in top.components:
        if name in partition_names:
            continue
        if master not in sizes:
            raise GridError(f"no LEF size for {master}")
        components.append(f"- {name} {master} + FIXED ( {x} {y} ) {orient} ;")
        watts = top_powers.get(plain(name))
        if watts is None:
            missing.append(name)
            continue
        powers.append((name, watts, "top"))
    for prefix, placement in partitions:
        for name, master, x, y, orient in part.components:
            if master not in sizes:
                raise GridError(f"no LEF size for {master}")
            cx, cy, corient = placement.cell(x, y, orient, sizes[master])
            flat = f"{prefix}/{name}"
            components.append(f"- {flat} {master} + FIXED ( {cx} {cy} ) {corient} ;")
            watts = part_powers.get(plain(name))
            if watts is None:
                missing.append(flat)
                continue
            powers.append((flat, watts, prefix))
    unused = (set(top_powers) - {plain(name) for name, *_ in top.components}) \
        | (set(part_powers) - {plain(name) for name, *_ in part.components})
    if missing or unused:
        raise GridError(f"{len(missing)} cells without a power ({missing[:5]}), "
                        f"{len(unused)} powers without a cell ({sorted(unused)[:5]})")

    # Supply wiring: the top's, then each partition's moved into place
    nets = {}
    probes = []
    top_via_layers = {name: via_layers(words) for name, words in top.vias.items()}
    for net in args.nets:
        if net not in top.nets or net not in part.nets:
            raise GridError(f"no special net {net} in both DEFs")
        header, entries = routing(top.nets[net])
        wires = [move_entry(entry, None, {}) for entry in entries]
        _, part_entries = routing(part.nets[net])
        for prefix, placement in partitions:
            wires += [move_entry(entry, placement, renamed) for entry in part_entries]
        nets[net] = (header, wires)

        # Probes on the partition's pins, where the top's top via lands
        for entry in entries:
            for via, x, y in via_points(entry):
                layers = top_via_layers.get(via)
                if layers is None or layers[1] != args.pin_cut:
                    continue
                for prefix, placement in partitions:
                    x0, y0, x1, y1 = placement.box(0, 0, width, height)
                    if x0 < x < x1 and y0 < y < y1:
                        probes.append((f"flat_drop_probe_{net}_{len(probes)}", net, prefix, x, y))
    for net in args.nets:
        if not any(probe[1] == net and probe[2] == prefix for probe in probes for prefix, _ in partitions):
            raise GridError(f"no {args.pin_cut} via of {net} over a partition")
    for prefix, _ in partitions:
        if not any(probe[2] == prefix for probe in probes):
            raise GridError(f"no {args.pin_cut} via over {prefix}")
    for name, net, _, x, y in probes:
        components.append(f"- {name} flat_drop_probe_{net} + FIXED ( {x - PROBE_SIZE // 2} {y - PROBE_SIZE // 2} ) N ;")

    # Taps
    sources = {}
    for net in args.nets:
        words = top.pins.get(net)
        if words is None:
            raise GridError(f"no supply pin {net} in the top")
        taps = []
        index = 0
        while index < len(words):
            if words[index] == "LAYER":
                box = [int(word) for word in words[index + 3:index + 5] + words[index + 7:index + 9]]
                place = words.index("(", index + 9)
                x, y = int(words[place + 1]), int(words[place + 2])
                if words[place + 4] != "N":
                    raise GridError(f"tap of {net} at ({x}, {y}) is turned")
                centre = (x + (box[0] + box[2]) / 2) / top.units, (y + (box[1] + box[3]) / 2) / top.units
                size = min(box[2] - box[0], box[3] - box[1]) / top.units
                taps.append((words[index + 1], centre, size))
                index = place
            index += 1
        if len(taps) != args.taps:
            raise GridError(f"expected {args.taps} taps of {net}, found {len(taps)}")
        sources[net] = taps

    # Regions for reports
    regions = [(prefix, *[value / top.units for value in placement.box(0, 0, width, height)])
               for prefix, placement in partitions]
    row_height = sizes.get("CoreSite", (0, 3780))[1]
    groups = {}
    for words in top.rows:
        group = "top rows " + re.sub(r"_row_\d+", "", words[1])
        x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
        box = groups.setdefault(group, [x, y, x + count * step, y + row_height])
        box[:] = [min(box[0], x), min(box[1], y), max(box[2], x + count * step), max(box[3], y + row_height)]
    regions += [(group, *[value / top.units for value in box]) for group, box in sorted(groups.items())]

    # Outputs
    write_def(out / "flat.def", top, vias, components, nets)
    write_probe_lef(out / "probe.lef", args.nets, args.pin_layer, top.units)
    with (out / "power.tsv").open("w") as stream:
        for name, watts, owner in powers:
            stream.write(f"{name}\t{watts * args.scale:.6e}\t{owner}\n")
    for net in args.nets:
        volts = SUPPLY_V if net == args.nets[0] else 0.0
        with (out / f"{net}.vsrc").open("w") as stream:
            for _, (x, y), size in sources[net]:
                stream.write(f"{x:.3f}, {y:.3f}, {size:.3f}, {volts}\n")
    with (out / "probes.tsv").open("w") as stream:
        for name, net, prefix, x, y in probes:
            stream.write(f"{name}\t{net}\t{prefix}\t{x / top.units:.3f}\t{y / top.units:.3f}\n")
    with (out / "regions.tsv").open("w") as stream:
        for name, *box in regions:
            stream.write(f"{name}\t" + "\t".join(f"{value:.3f}" for value in box) + "\n")

    # Power balance
    total = sum(watts for _, watts, _ in powers) * args.scale
    expected = reference_power(args.reference) * args.scale
    share = abs(total - expected) / expected
    print(f"cells       {len(powers)} ({len(powers) - sum(1 for *_, owner in powers if owner == 'top')} in "
          f"{len(partitions)} partitions)")
    print(f"power       {total * 1e3:.2f} mW at {args.scale}x, sign-off {expected * 1e3:.2f} mW "
          f"({share * 100:.2f}% apart)")
    print(f"probes      {len(probes)}")
    print(f"taps        " + ", ".join(f"{net} {len(taps)}" for net, taps in sources.items()))
    if share > POWER_MATCH:
        raise GridError(f"merged power {total * 1e3:.2f} mW is {share * 100:.2f}% from "
                        f"{expected * 1e3:.2f} mW")


def write_def(path, top, vias, components, nets):
    with path.open("w") as stream:
        stream.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\n")
        stream.write(f"DESIGN {top.name} ;\nUNITS DISTANCE MICRONS {top.units} ;\n")
        stream.write("DIEAREA ( {} {} ) ( {} {} ) ;\n".format(*top.die))
        stream.write(f"VIAS {len(vias)} ;\n")
        for via in vias:
            stream.write(f"    {via} ;\n")
        stream.write("END VIAS\n")
        stream.write(f"COMPONENTS {len(components)} ;\n")
        for line in components:
            stream.write(f"    {line}\n")
        stream.write("END COMPONENTS\n")
        stream.write(f"PINS {len(top.pins)} ;\n")
        for words in top.pins.values():
            stream.write("    " + " ".join(words) + "\n")
        stream.write("END PINS\n")
        stream.write(f"SPECIALNETS {len(nets)} ;\n")
        for header, wires in nets.values():
            stream.write("    " + " ".join(header) + "\n")
            for index, wire in enumerate(wires):
                stream.write(("      + ROUTED " if index == 0 else "      NEW ") + " ".join(wire) + "\n")
            stream.write("    ;\n")
        stream.write("END SPECIALNETS\nEND DESIGN\n")


def write_probe_lef(path, nets, layer, units):
    # A probe is a pin without current on the partition's strap, so that the
    # solver reports the voltage there.
    size = PROBE_SIZE / units
    with path.open("w") as stream:
        stream.write("VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n")
        for net in nets:
            use = "POWER" if net == nets[0] else "GROUND"
            stream.write(f"MACRO flat_drop_probe_{net}\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n"
                         f"  SIZE {size} BY {size} ;\n"
                         f"  PIN {net}\n    DIRECTION INOUT ;\n    USE {use} ;\n    PORT\n"
                         f"      LAYER {layer} ;\n        RECT 0 0 {size} {size} ;\n    END\n  END {net}\n"
                         f"END flat_drop_probe_{net}\n")
        stream.write("END LIBRARY\n")


def main():
    parser = argparse.ArgumentParser(description="Writes the merged supply grid of the top and its partitions.")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-power", required=True)
    parser.add_argument("--partition-power", required=True)
    parser.add_argument("--reference", required=True, help="the top's sign-off report, for its total power")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--taps", type=int, default=6)
    parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"])
    parser.add_argument("--pin-layer", default="TopMetal1")
    parser.add_argument("--pin-cut", default="TopVia2")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        merge(args)
    except (GridError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FLATDROP FAIL grid: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
