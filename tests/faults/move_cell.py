#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# move_cell.py    One placed logic cell shifted by a site in a DEF
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"^(\s*- (\S+) (sg13g2_\w+) \+ PLACED \( )(-?\d+) (-?\d+)( \).*)$")
SITE = 480


def main():
    parser = argparse.ArgumentParser(description="Shift one placed logic cell east by one site")
    parser.add_argument("def_file", type=Path, metavar="DEF")
    args = parser.parse_args()

    lines = args.def_file.read_text().splitlines(keepends=True)
    for index, line in enumerate(lines):
        match = CELL.match(line.rstrip("\n"))
        if not match or re.search(r"fill|decap|antenna|tap", match.group(3)):
            continue
        x = int(match.group(4)) + SITE
        lines[index] = f"{match.group(1)}{x} {match.group(5)}{match.group(6)}\n"
        args.def_file.write_text("".join(lines))
        print(f"moved {match.group(2)} ({match.group(3)}) east by {SITE / 1000:.2f} um")
        return 0
    print(f"no placed logic cell in {args.def_file}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
