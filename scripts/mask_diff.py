#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# mask_diff.py    GDS layers whose shapes differ between two layouts
# -----------------------------------------------------------------------------
#
# Compares two GDS files of the same design cell by cell: the instances that
# each cell holds, and the cell's own shapes on every layer and datatype,
# by region XOR. Routed vias stand in the GDS as instances of via cells
# (names starting VIA_), so their shapes count as their parent's own. Layer names come from the platform's layer map. It prints
# one line for each layer that differs, with the cells and the area of the
# XOR, and the cells whose instances differ. It exits 0 when both layouts
# were read, whatever differs, 1 when a file can't be read or holds no cell
# of the top's name, and 2 with --allow when a layer outside the allowed list
# changed, or a cell was added, removed or moved.
#
# python3 scripts/mask_diff.py OLD.gds NEW.gds --top itacare \
#     --map $FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map [--allow Metal1,Via1,Metal2]

import argparse
import os
import sys
from collections import defaultdict

import klayout.db as kdb


def layer_names(path):
    """(layer, datatype) -> 'Name' or 'Name/purpose' from the platform's map."""
    names = {}
    if not path:
        return names
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or fields[0].startswith("#") or fields[0] == "NAME":
                continue
            key = (int(fields[2]), int(fields[3]))
            purpose = fields[1]
            if "NET" in purpose.split(",") or purpose == "VIA":
                names[key] = fields[0]
            elif purpose == "FILL":
                names[key] = fields[0] + " fill"
            else:
                names.setdefault(key, fields[0] + " " + purpose.split(",")[0].lower())
    return names


def read(path, top):
    if not os.path.isfile(path):
        raise SystemExit("FAIL: %s is missing" % path)
    layout = kdb.Layout()
    layout.read(path)
    if not layout.has_cell(top):
        raise SystemExit("FAIL: %s holds no cell %s" % (path, top))
    return layout


VIA_PREFIX = "VIA_"


def instances(cell):
    listed = defaultdict(int)
    for inst in cell.each_inst():
        name = inst.cell.name
        if name.startswith(VIA_PREFIX):
            continue
        listed[(name, str(inst.cplx_trans), inst.is_regular_array(), str(inst.a), str(inst.b),
                inst.na, inst.nb)] += 1
    return listed


def own_region(layout, cell, index):
    """The cell's shapes on one layer, with those of its via instances."""
    others = set()
    vias = False
    for inst in cell.each_inst():
        if inst.cell.name.startswith(VIA_PREFIX):
            vias = True
        else:
            others.add(inst.cell_index)
    if not vias:
        region = kdb.Region()
        region.insert(cell.shapes(index))
        return region
    shapes = kdb.RecursiveShapeIterator(layout, cell, index)
    if others:
        shapes.unselect_cells(sorted(others))
    return kdb.Region(shapes)


def main():
    parser = argparse.ArgumentParser(description="GDS layers whose shapes differ between two layouts")
    parser.add_argument("old", help="layout before the change")
    parser.add_argument("new", help="layout after the change")
    parser.add_argument("--top", required=True, help="top cell, which both layouts must hold")
    parser.add_argument("--map", help="platform layer map, for layer names")
    parser.add_argument("--allow", help="comma-separated names of the layers that may differ; any other "
                        "changed layer, and any added, removed or moved cell, fails")
    args = parser.parse_args()

    names = layer_names(args.map)
    old = read(args.old, args.top)
    new = read(args.new, args.top)

    old_cells = {cell.name: cell for cell in old.each_cell()}
    new_cells = {cell.name: cell for cell in new.each_cell()}
    only_old = sorted(set(old_cells) - set(new_cells))
    only_new = sorted(set(new_cells) - set(old_cells))

    keys = set()
    for layout in (old, new):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    changed = defaultdict(list)
    moved = []
    for name in sorted(set(old_cells) & set(new_cells)):
        if name.startswith(VIA_PREFIX):
            continue
        a = old_cells[name]
        b = new_cells[name]
        if instances(a) != instances(b):
            moved.append(name)
        for key in sorted(keys):
            ia = old.find_layer(*key)
            ib = new.find_layer(*key)
            ra = own_region(old, a, ia) if ia is not None else kdb.Region()
            rb = own_region(new, b, ib) if ib is not None else kdb.Region()
            if ra.is_empty() and rb.is_empty():
                continue
            xor = ra ^ rb
            if not xor.is_empty():
                changed[key].append((name, xor.area() / 1e6))

    print("cells only in %s: %s" % (args.old, ", ".join(only_old) or "none"))
    print("cells only in %s: %s" % (args.new, ", ".join(only_new) or "none"))
    print("cells whose instances differ: %s" % (", ".join(moved) or "none"))
    changed_names = []
    for key in sorted(changed):
        label = names.get(key, "unnamed")
        changed_names.append(label)
        cells = ", ".join("%s %.3f um2" % (cell, area) for cell, area in changed[key])
        print("changed  %3d/%-3d %-18s %s" % (key[0], key[1], label, cells))
    unchanged = [names.get(key, "%d/%d" % key) for key in sorted(keys) if key not in changed]
    print("unchanged: %s" % ", ".join(unchanged))

    if args.allow is not None:
        allowed = set(item.strip() for item in args.allow.split(",") if item.strip())
        found = set(changed_names)
        extra = sorted(found - allowed)
        if extra or only_old or only_new or moved:
            print("FAIL  mask_diff: changed %s; outside the allowed layers: %s; cells added, removed or moved: %s"
                  % (", ".join(sorted(found)) or "none", ", ".join(extra) or "none",
                     ", ".join(only_old + only_new + moved) or "none"))
            return 2
        print("PASS  mask_diff: changed layers are %s, all allowed; no cell added, removed or moved"
              % (", ".join(sorted(found)) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
