#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_layers.py    Routing layers and nets that an ECO changed
# -----------------------------------------------------------------------------
#
# Compares the signal wiring of two DEFs of one design, the released and the
# ECO's routed top, net by net, and prints the nets whose wiring changed and
# the metal layers that their old or new wiring touches. A via counts for
# the two metals that its definition names, in the technology LEF or in the
# DEF's own VIAS section. With --fill it writes the metal fill rules of
# those layers alone, for the fill stage, and with --layers the list of
# changed layers.

import argparse
import json
import re
import sys
from pathlib import Path

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def fail(message):
    print(f"FAIL  eco_layers: {message}")
    sys.exit(1)


def read_wiring(path, text):
    """Net name to its set of (layer, text) wiring items."""
    wiring = {}
    inside = False
    current = None
    items = None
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


def via_metals(layers, name, where):
    metals = sorted({layer for layer in layers if layer in METALS}, key=METALS.index)
    if len(metals) != 2:
        fail(f"via {name} in {where} joins {' '.join(metals) or 'no metal'}, not two metals")
    return tuple(metals)


def read_lef_vias(path):
    """Via name to the two metals of its definition."""
    vias = {}
    name = None
    layers = []
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0].upper()
        if name is None:
            # The kit writes its keywords in mixed case (Via, ViaRULE). A
            # line with a semicolon is a placed via of a cell, not a definition.
            if keyword == "VIA" and len(words) > 1 and ";" not in line:
                name, layers = words[1], []
            continue
        if keyword == "LAYER" and len(words) > 1:
            layers.append(words[1])
        elif keyword == "LAYERS":
            layers.extend(words[1:4])
        elif keyword == "END" and len(words) > 1 and words[1] == name:
            vias[name] = via_metals(layers, name, path)
            name = None
    if name is not None:
        fail(f"via {name} in {path} has no END")
    return vias


def read_def_vias(text, path):
    vias = {}
    inside = False
    statement = []
    for line in text.splitlines():
        stripped = line.strip()
        if not inside:
            if re.match(r"VIAS \d+ ;", stripped):
                inside = True
            continue
        if stripped.startswith("END VIAS"):
            break
        statement.append(stripped)
        if stripped.endswith(";"):
            words = " ".join(statement).split()
            statement = []
            layers = []
            for index, word in enumerate(words[:-1]):
                if word in ("RECT", "POLYGON"):
                    layers.append(words[index + 1])
                elif word == "LAYERS":
                    layers.extend(words[index + 1:index + 4])
            vias[words[1]] = via_metals(layers, words[1], path)
    return vias


ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def layers_of(item, vias):
    """Metals that one routing statement touches: its wires and patches on
    the layer it is on, and both metals of each via, after which the
    statement goes on along the via's other metal."""
    layer, rest = item
    words = rest.replace("(", " ( ").replace(")", " ) ").split()
    touched = set()
    current = layer
    points = 0
    index = 0
    while index < len(words):
        word = words[index]
        if word == "(":
            end = words.index(")", index)
            points += 1
            if points >= 2:
                touched.add(current)
            index = end + 1
        elif word == "RECT":
            touched.add(current)
            index = words.index(")", index) + 1
        elif word == "VIRTUAL":
            index = words.index(")", index) + 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER" or word in ORIENTS:
            index += 1
        else:
            if word not in vias:
                fail(f"no definition of via {word} in the LEF files or the DEFs")
            metals = vias[word]
            if current not in metals:
                fail(f"via {word} ({' '.join(metals)}) is written on {current}")
            touched.update(metals)
            current = metals[1] if current == metals[0] else metals[0]
            points = 1
            index += 1
    return touched or {layer}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("eco")
    parser.add_argument("--fill", help="metal fill rules of the flow, to cut down to the changed layers")
    parser.add_argument("--fill-out", help="where the cut-down fill rules go")
    parser.add_argument("--layers", help="file for the changed layers, one a line")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the via definitions")
    args = parser.parse_args()
    if bool(args.fill) != bool(args.fill_out):
        fail("--fill and --fill-out must be given together")

    vias = {}
    for path in args.lef:
        vias.update(read_lef_vias(path))
    texts = {path: Path(path).read_text() for path in (args.released, args.eco)}
    for path, text in texts.items():
        vias.update(read_def_vias(text, path))
    before = read_wiring(args.released, texts[args.released])
    after = read_wiring(args.eco, texts[args.eco])
    changed_nets = []
    changed_layers = set()
    for net in sorted(set(before) | set(after)):
        old = before.get(net, set())
        new = after.get(net, set())
        if old != new:
            changed_nets.append(net)
            for item in old ^ new:
                changed_layers |= layers_of(item, vias)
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
