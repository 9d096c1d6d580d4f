#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_distance.py    Spare-cell distance, area share and tied inputs
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import math
import os
import sys
from collections import Counter, defaultdict
from pathlib import Path

KIT_LEF = (Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lef"
           / "sg13g2_stdcell.lef")
KIT_PREFIX = "sg13g2_"
DISTANCE_LIMIT = 150.0
AREA_SHARE = 2.0
ROTATED = {"E", "W", "FE", "FW"}


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.inputs = []


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters[words[1]] = Master(words[1])
                pin = None
            elif master is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                master = None
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(words[1:])
            elif words[0] == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                if pin["direction"] == "INPUT" and pin["use"] not in ("POWER", "GROUND"):
                    master.inputs.append(pin["name"])
                pin = None
    return masters


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

def def_statements(path, section):
    """Statements of one DEF section, each as a list of words."""
    inside = False
    words = []
    with open(path, errors="replace") as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                if stripped.startswith(section + " "):
                    inside = True
                continue
            if stripped.startswith("END " + section):
                return
            for word in stripped.split():
                if word == ";":
                    if words:
                        yield words
                    words = []
                elif word.endswith(";") and not word.startswith("("):
                    words.append(word[:-1])
                    yield words
                    words = []
                else:
                    words.append(word)


def read_def(path):
    units = 1000.0
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
                break
            if line.startswith("COMPONENTS"):
                break

    components = []
    for words in def_statements(path, "COMPONENTS"):
        if words[0] != "-":
            continue
        component = {"name": words[1], "master": words[2], "placed": False}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["x"] = int(words[index + 2]) / units
                component["y"] = int(words[index + 3]) / units
                component["orient"] = words[index + 5]
                component["placed"] = True
        components.append(component)

    nets = []
    for words in def_statements(path, "NETS"):
        if words[0] != "-":
            continue
        pins = []
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] == "(":
                pins.append((words[index + 1], words[index + 2]))
                index += 4
            else:
                index += 1
        nets.append((words[1], pins))
    return components, nets


# -----------------------------------------------------------------------------
# Nearest spare
# -----------------------------------------------------------------------------

def nearest_spares(cells, spares, limit):
    """For each cell, the nearest spare and its distance, with spares binned by the limit."""
    bins = defaultdict(list)
    for index, (x, y) in enumerate(spares):
        bins[(int(x // limit), int(y // limit))].append(index)
    result = []
    for x, y in cells:
        column, row = int(x // limit), int(y // limit)
        best = (math.inf, -1)
        for near_column in (column - 1, column, column + 1):
            for near_row in (row - 1, row, row + 1):
                for index in bins.get((near_column, near_row), ()):
                    distance = math.hypot(spares[index][0] - x, spares[index][1] - y)
                    if distance < best[0]:
                        best = (distance, index)
        # A spare beyond the neighbouring bins is over the limit away, so the
        # exact nearest is searched for only then.
        if best[0] > limit:
            best = min((math.hypot(sx - x, sy - y), index) for index, (sx, sy) in enumerate(spares))
        result.append(best)
    return result


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Spare cells of a placed or routed DEF against the tapeout targets")
    parser.add_argument("def_file", type=Path, metavar="DEF")
    parser.add_argument("--lef", type=Path, action="append", help="LEF with cell sizes and pins, once a file")
    parser.add_argument("--pattern", default="spare_*", help="instance names of spare cells")
    parser.add_argument("--tie", default="sg13g2_tie*", help="masters of tie cells")
    parser.add_argument("--limit", type=float, default=DISTANCE_LIMIT, help="largest distance to a spare, um")
    parser.add_argument("--share", type=float, default=AREA_SHARE, help="least spare area, percent of cell area")
    parser.add_argument("--unused-only", action="store_true",
                        help="count only spares whose inputs are all still tied, after an ECO has used some")
    parser.add_argument("--pending", type=Path, help="open items; with --open-key, a listed shortfall is open")
    parser.add_argument("--open-key", help="row of the pending list under which a share or distance shortfall "
                                            "stands as open (exit 3) rather than failed")
    args = parser.parse_args()

    lefs = args.lef or [KIT_LEF]
    for path in lefs + [args.def_file]:
        if not path.is_file():
            print(f"FAIL  spare_distance: {path} not found")
            return 1
    masters = read_lef(lefs)
    components, nets = read_def(args.def_file)
    failures = []

    # Standard cells, spare cells and the rest
    cells = []
    spares = []
    unknown = Counter()
    unplaced = []
    for component in components:
        master = masters.get(component["master"])
        if master is None:
            unknown[component["master"]] += 1
            continue
        if not master.kind.startswith("CORE") or master.kind == "CORE SPACER":
            continue
        if not component["placed"]:
            unplaced.append(component["name"])
            continue
        width, height = master.width, master.height
        if component["orient"] in ROTATED:
            width, height = height, width
        component["centre"] = (component["x"] + width / 2.0, component["y"] + height / 2.0)
        component["area"] = master.width * master.height
        cells.append(component)
        if fnmatch.fnmatchcase(component["name"], args.pattern):
            spares.append(component)

    # After an ECO, a spare with an input off its tie cells is used, and so
    # are the tie cells that no longer tie an unused spare.
    used = []
    if args.unused_only and spares:
        tie_masters = [name for name in masters if fnmatch.fnmatchcase(name, args.tie)]
        tie_names = {component["name"] for component in components
                     if fnmatch.fnmatchcase(component["master"], args.tie)}
        pin_tied = {}
        tie_loads = defaultdict(list)
        for _, pins in nets:
            ties_here = [instance for instance, _ in pins if instance in tie_names]
            for instance, pin in pins:
                pin_tied[(instance, pin)] = bool(ties_here)
                for tie in ties_here:
                    if instance != tie:
                        tie_loads[tie].append(instance)
        spare_names = {spare["name"] for spare in spares}
        unused_gates = set()
        for spare in spares:
            if spare["master"] in tie_masters:
                continue
            if all(pin_tied.get((spare["name"], pin), False) for pin in masters[spare["master"]].inputs):
                unused_gates.add(spare["name"])
        unused = []
        for spare in spares:
            if spare["master"] in tie_masters:
                keeps = any(load in unused_gates for load in tie_loads.get(spare["name"], []))
            else:
                keeps = spare["name"] in unused_gates
            (unused if keeps else used).append(spare)
        spares = unused
        del tie_masters, spare_names

    missing = sorted(name for name in unknown if name.startswith(KIT_PREFIX))
    if missing:
        failures.append(f"no LEF view of {', '.join(missing[:5])}")
    if unplaced:
        failures.append(f"{len(unplaced)} standard cells unplaced, first {unplaced[0]}")

    print(f"spare_distance  {args.def_file}")
    print(f"  {'standard cells':<22}{len(cells):>10,}   fill and decap left out")
    if unknown:
        print(f"  {'other instances':<22}{sum(unknown.values()):>10,}   without a cell view: "
              + ", ".join(sorted(unknown)[:6]))

    if args.unused_only:
        used_area = sum(spare["area"] for spare in used)
        print(f"  {'spare cells used':<22}{len(used):>10,}   {used_area:,.0f} um2, left out of the counts below "
              f"(tie cells that tie no unused spare included)")

    # Area share
    cell_area = sum(cell["area"] for cell in cells)
    spare_area = sum(spare["area"] for spare in spares)
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    kinds = Counter(spare["master"] for spare in spares)
    ties = sum(count for name, count in kinds.items() if fnmatch.fnmatchcase(name, args.tie))
    print(f"  {'spare cells':<22}{len(spares):>10,}   named {args.pattern}, {ties} of them tie cells, "
          f"{len(kinds)} kinds")
    print(f"  {'spare area':<22}{spare_area:>10,.0f}   um2 of {cell_area:,.0f} um2, {share:.2f}% "
          f"(at least {args.share:.1f}%)")
    shortfalls = []
    if not spares:
        failures.append(f"no spare cells named {args.pattern}")
    elif share < args.share:
        shortfalls.append(f"spare area {share:.2f}% of cell area, under {args.share:.1f}%")

    # Distance, to spare gates and flops only, since a tie cell serves no ECO
    targets = [spare for spare in spares if not fnmatch.fnmatchcase(spare["master"], args.tie)]
    if spares and not targets:
        failures.append("every spare cell is a tie cell")
    if targets and cells:
        centres = [target["centre"] for target in targets]
        nearest = nearest_spares([cell["centre"] for cell in cells], centres, args.limit)
        over = [(distance, cell) for (distance, _), cell in zip(nearest, cells) if distance > args.limit]
        worst_distance, worst_index = max(nearest, key=lambda item: item[0])
        worst_cell = cells[nearest.index((worst_distance, worst_index))]
        worst_spare = targets[worst_index]
        x, y = worst_cell["centre"]
        print(f"  {'worst distance':<22}{worst_distance:>10.1f}   um, {worst_cell['name']} ({worst_cell['master']}) "
              f"at ({x:.1f}, {y:.1f}) to {worst_spare['name']}")
        print(f"  {'cells over the limit':<22}{len(over):>10,}   of {args.limit:.0f} um")
        if over:
            shortfalls.append(f"{len(over)} cells over {args.limit:.0f} um from a spare cell, worst "
                              f"{worst_distance:.1f} um at {worst_cell['name']}")

    # Tied inputs
    if spares:
        spare_names = {spare["name"] for spare in spares}
        tie_cells = {component["name"] for component in components
                     if fnmatch.fnmatchcase(component["master"], args.tie)}
        tied = {}
        for _, pins in nets:
            has_tie = any(instance in tie_cells for instance, _ in pins)
            for instance, pin in pins:
                if instance in spare_names:
                    tied[(instance, pin)] = has_tie
        loose = []
        count = 0
        for spare in spares:
            for pin in masters[spare["master"]].inputs:
                count += 1
                if not tied.get((spare["name"], pin), False):
                    loose.append(f"{spare['name']}/{pin}")
        print(f"  {'spare inputs tied':<22}{count - len(loose):>10,}   of {count:,}")
        if loose:
            failures.append(f"{len(loose)} spare inputs not on a tie cell, first {loose[0]}")

    listed = False
    if shortfalls and args.open_key:
        if args.pending is None or not args.pending.is_file():
            failures.append(f"no pending list to look up {args.open_key} in")
        else:
            keys = [line.split()[0] for line in args.pending.read_text().splitlines()
                    if line.strip() and not line.lstrip().startswith("#")]
            listed = args.open_key in keys
    if failures or (shortfalls and not listed):
        for failure in failures + shortfalls:
            print(f"FAIL  spare_distance: {failure}")
        return 1
    if shortfalls:
        for shortfall in shortfalls:
            print(f"OPEN  spare_distance: {shortfall}, listed in {args.pending} as {args.open_key}")
        return 3
    print(f"PASS  spare_distance: every cell within {args.limit:.0f} um of a spare, spare area {share:.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
