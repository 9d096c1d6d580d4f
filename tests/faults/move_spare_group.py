#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# move_spare_group.py    Spare group moved to the far corner
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

SPARE = re.compile(r"^\s*- (spare_\w+?_\d+_\d+)_\S+ \S+ \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def main():
    parser = argparse.ArgumentParser(description="Move the spare group nearest the die centre to a corner")
    parser.add_argument("def_file", type=Path, metavar="DEF")
    args = parser.parse_args()

    lines = args.def_file.read_text().splitlines(keepends=True)
    die = None
    nearest = None
    for line in lines:
        match = DIE.match(line)
        if match:
            die = [int(value) for value in match.groups()]
            centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
        match = SPARE.match(line)
        if match and die:
            distance = abs(int(match.group(3)) - centre[0]) + abs(int(match.group(4)) - centre[1])
            if nearest is None or distance < nearest[0]:
                nearest = (distance, match.group(1))
    if die is None or nearest is None:
        print(f"no die area or no spare cells in {args.def_file}")
        return 1

    # The group keeps its shape, shifted so that its first cell lands 50 um
    # inside the north-east corner.
    group = nearest[1]
    moved = 0
    shift = None
    for index, line in enumerate(lines):
        match = SPARE.match(line)
        if not match or match.group(1) != group:
            continue
        x, y = int(match.group(3)), int(match.group(4))
        if shift is None:
            shift = (die[2] - 50000 - x, die[3] - 50000 - y)
        old = f"( {x} {y} )"
        lines[index] = line.replace(old, f"( {x + shift[0]} {y + shift[1]} )", 1)
        moved += 1

    args.def_file.write_text("".join(lines))
    print(f"moved {moved} cells of {group} by ({shift[0] / 1000:.1f}, {shift[1] / 1000:.1f}) um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
