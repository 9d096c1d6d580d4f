#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drop_register_reset.py    One register's reset pin tied inactive
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

RESET_PIN = re.compile(r"\.RESET_B\(([^()]+)\)")


def main():
    parser = argparse.ArgumentParser(description="Tie the reset pin of the named register inactive")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("register", help="part of the register's instance name, such as u_mbist.mbist_done")
    args = parser.parse_args()

    lines = args.netlist.read_text().splitlines(keepends=True)
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) < 2 or args.register not in words[1]:
            continue
        for offset in range(index, min(index + 12, len(lines))):
            reset = RESET_PIN.search(lines[offset])
            if reset:
                lines[offset] = lines[offset].replace(reset.group(0), ".RESET_B(1'b1)", 1)
                args.netlist.write_text("".join(lines))
                print(f"{words[1]}: reset {reset.group(1).strip()} tied inactive")
                return 0
            if lines[offset].rstrip().endswith(");"):
                break
    print(f"no register with a reset pin named like {args.register} in {args.netlist}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
