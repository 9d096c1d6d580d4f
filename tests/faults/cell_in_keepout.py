#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cell_in_keepout.py    One standard cell moved into the keep-out
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*- (\S+) (sg13g2_\w+) \+ PLACED \( (-?\d+) (-?\d+) \)")
DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def main():
    parser = argparse.ArgumentParser(description="Move one placed logic cell into the northeast keep-out")
    parser.add_argument("def_file", type=Path, metavar="DEF")
    parser.add_argument("--keepout", type=float, default=400.0, help="side of the keep-out square, um")
    args = parser.parse_args()

    lines = args.def_file.read_text().splitlines(keepends=True)
    die = None
    for index, line in enumerate(lines):
        match = DIE.match(line)
        if match:
            die = [int(value) for value in match.groups()]
            continue
        match = CELL.match(line)
        if not match or die is None or re.search(r"fill|decap|antenna|tap", match.group(2)):
            continue

        # Halfway into the keep-out from its south-west corner
        x = die[2] - int(args.keepout * 500)
        y = die[3] - int(args.keepout * 500)
        old = f"( {match.group(3)} {match.group(4)} )"
        lines[index] = line.replace(old, f"( {x} {y} )", 1)
        args.def_file.write_text("".join(lines))
        print(f"moved {match.group(1)} ({match.group(2)}) to ({x / 1000:.1f}, {y / 1000:.1f}) um")
        return 0
    print(f"no placed logic cell in {args.def_file}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
