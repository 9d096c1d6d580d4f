#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_layers.py    Routing layers and nets that an ECO changed
# -----------------------------------------------------------------------------
#
# Compares the signal wiring of two DEFs of one design, the released and the
# ECO's routed top, net by net, and prints the nets whose wiring changed and
# the metal layers that their old or new wiring touches. A via counts for
# the layers on both of its sides. With --fill it writes the metal fill
# rules of those layers alone, for the fill stage, and with --layers the
# list of changed layers.

import argparse
import json
import re
import sys
from pathlib import Path

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def fail(message):
    print(f"FAIL  eco_layers: {message}")
    sys.exit(1)


def read_wiring(path):
    """Net name to its set of (layer, text) wiring items."""
    wiring = {}
    inside = False
    current = None
    items = None
    text = Path(path).read_text()
    for line in text.splitlines():
        stripped = line.strip()
        if not inside:
            if re.match(r"NETS \d+ ;", stripped):
                inside = True
            continue
        if stripped.startswith("END NETS"):
            break
        if stripped.startswith("- "):
            current = stripped.split()[1]
            items = wiring[current] = set()
        match = re.match(r"(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (\w+)\s+(.*?)\s*;?$", stripped)
        if match and items is not None:
            layer, rest = match.groups()
            if layer not in METALS:
                fail(f"unknown layer {layer} in {path}")
            items.add((layer, re.sub(r"\s+", " ", rest)))
    if not inside:
        fail(f"no NETS section in {path}")
    return wiring


def layers_of(item):
    layer, rest = item
    index = METALS.index(layer)
    touched = {layer}
    # a via at the end of the item joins the layer above or below
    if re.search(r"\)\s+\S+$", rest) or re.search(r"\)\s+\S+\s+\(", rest):
        if index > 0:
            touched.add(METALS[index - 1])
        if index + 1 < len(METALS):
            touched.add(METALS[index + 1])
    return touched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("eco")
    parser.add_argument("--fill", help="metal fill rules of the flow, to cut down to the changed layers")
    parser.add_argument("--fill-out", help="where the cut-down fill rules go")
    parser.add_argument("--layers", help="file for the changed layers, one a line")
    args = parser.parse_args()

    before = read_wiring(args.released)
    after = read_wiring(args.eco)
    changed_nets = []
    changed_layers = set()
    for net in sorted(set(before) | set(after)):
        old = before.get(net, set())
        new = after.get(net, set())
        if old != new:
            changed_nets.append(net)
            for item in old ^ new:
                changed_layers |= layers_of(item)
    layers = [layer for layer in METALS if layer in changed_layers]
    print(f"  nets rerouted          {len(changed_nets):>6}   of {len(after):,} nets")
    print(f"  nets added             {len(set(after) - set(before)):>6}")
    print(f"  layers changed         {' '.join(layers) if layers else 'none'}")
    for net in changed_nets:
        print(f"    {net}")
    if args.layers:
        Path(args.layers).write_text("".join(f"{layer}\n" for layer in layers))
    if args.fill:
        rules = json.loads(Path(args.fill).read_text())
        rules["layers"] = {name: rule for name, rule in rules["layers"].items() if name in layers}
        Path(args.fill_out).write_text(json.dumps(rules, indent=4) + "\n")
    print(f"PASS  eco_layers: {len(changed_nets)} nets rerouted on {len(layers)} layers")


if __name__ == "__main__":
    main()
