#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# saif_pins.py    Net toggle counts moved onto cell pins
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

RECORD = re.compile(r"^\s*\((\S+)\s+((?:\(\w+\s+\d+\)\s*)+)\)\s*$")
CONSTANT = re.compile(r"^\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+$|^\d+$")


# -----------------------------------------------------------------------------
# SAIF
# -----------------------------------------------------------------------------

def read_scope(path, scope):
    wanted = scope.split("/")
    stack = []
    nets = {}
    header = []
    inside_net = False
    with open(path) as saif:
        for line in saif:
            text = line.strip()
            if not stack and not text.startswith("(INSTANCE"):
                if text.startswith("(") and not text.startswith("(SAIFILE"):
                    header.append(text)
                continue
            if text.startswith("(INSTANCE"):
                stack.append(text.split(None, 1)[1].strip())
                continue
            if text == "(NET":
                inside_net = True
                continue
            if text == ")":
                if inside_net:
                    inside_net = False
                elif stack:
                    stack.pop()
                continue
            if inside_net and stack == wanted:
                match = RECORD.match(line)
                if match:
                    nets[match.group(1).replace("\\", "")] = match.group(2).strip()
    return header, nets


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def read_cells(path):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    cells = {}
    for statement in text.split(";"):
        match = re.match(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        pins = {}
        for pin, value in re.findall(r"\.([\w$]+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", match.group(3), re.S):
            parts = [part.strip() for part in value.strip("{} \n").split(",")] if value.strip() else []
            nets = [None if CONSTANT.match(part) else re.sub(r"\s+", "", part.lstrip("\\")) for part in parts]
            if value.strip().startswith("{") or len(nets) > 1:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
            elif nets:
                pins[pin] = nets[0]
        cells[re.sub(r"\s+", "", match.group(2).lstrip("\\"))] = pins
    return cells


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description="Net toggle counts of one scope moved onto the cells' pins")
    parser.add_argument("saif", type=Path)
    parser.add_argument("--netlist", type=Path, required=True, help="the simulated netlist of the scope")
    parser.add_argument("--scope", required=True, help="instance path of the netlist in the SAIF, with /")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    header, nets = read_scope(args.saif, args.scope)
    if not nets:
        print(f"FAIL  saif_pins: no nets under {args.scope} in {args.saif}")
        return 1
    cells = read_cells(args.netlist)
    pins = 0
    found = 0
    lines = ["(SAIFILE"] + header
    path = args.scope.split("/")
    for depth, name in enumerate(path):
        lines.append(" " * (depth + 1) + f"(INSTANCE {name}")
    lines.append(" " * (len(path) + 1) + "(NET")
    for net, record in nets.items():
        lines.append(" " * (len(path) + 2) + f"({escape(net)} {record})")
    lines.append(" " * (len(path) + 1) + ")")
    for cell, connections in cells.items():
        records = []
        for pin, net in connections.items():
            if net is None:
                continue
            pins += 1
            if net in nets:
                found += 1
                records.append(f"({escape(pin)} {nets[net]})")
        if records:
            indent = " " * (len(path) + 1)
            lines += [f"{indent}(INSTANCE {cell}", f"{indent} (NET"]
            lines += [f"{indent}  {record}" for record in records]
            lines += [f"{indent} )", f"{indent})"]
    for depth in reversed(range(len(path))):
        lines.append(" " * (depth + 1) + ")")
    lines.append(")")
    args.out.write_text("\n".join(lines) + "\n")

    share = 100.0 * found / pins if pins else 0.0
    print(f"saif_pins: {found} of {pins} connected pins ({share:.1f}%) took their net's counts")
    if share < 95.0:
        print(f"FAIL  saif_pins: the SAIF and {args.netlist} do not match")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
