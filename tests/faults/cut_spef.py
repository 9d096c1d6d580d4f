#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cut_spef.py    Parasitics file cut short inside a net
# -----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Cut a SPEF file short in the middle of a net, as a full disk would")
    parser.add_argument("spef", type=Path)
    parser.add_argument("--keep", type=float, default=0.5, help="share of the lines kept")
    args = parser.parse_args()

    lines = args.spef.read_text().splitlines(keepends=True)
    end = int(len(lines) * args.keep)

    # Stop just after a net's *CAP line, so its resistors never come
    while end < len(lines) and not lines[end - 1].startswith("*CAP"):
        end += 1
    if end >= len(lines):
        print(f"no net section found after line {int(len(lines) * args.keep)} of {args.spef}")
        return 1
    end += 1
    args.spef.write_text("".join(lines[:end]))
    print(f"kept {end:,} of {len(lines):,} lines of {args.spef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
