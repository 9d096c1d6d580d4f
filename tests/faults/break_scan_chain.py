#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# break_scan_chain.py    One scan register's chain input tied low
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# A scan register of the design, not a spare, with its scan input on a net
REGISTER = re.compile(r"^ (sg13g2_sdf\w+) (\\\S+|[A-Za-z_]\w*) +\(")
SCAN_INPUT = re.compile(r"\.SCD\(([^()]+)\)")


def main():
    parser = argparse.ArgumentParser(description="Tie the scan input of one mid-chain register low")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--skip", type=int, default=500, help="scan registers passed over before the one cut")
    args = parser.parse_args()

    lines = args.netlist.read_text().splitlines(keepends=True)
    seen = 0
    for index, line in enumerate(lines):
        match = REGISTER.match(line)
        if not match or match.group(2).startswith("spare_"):
            continue
        for offset in range(index, min(index + 12, len(lines))):
            scan = SCAN_INPUT.search(lines[offset])
            if scan:
                break
            if lines[offset].rstrip().endswith(");"):
                scan = None
                break
        if not scan or "tie" in scan.group(1) or scan.group(1).strip().startswith("scan_in"):
            continue
        seen += 1
        if seen <= args.skip:
            continue
        lines[offset] = lines[offset].replace(scan.group(0), ".SCD(1'b0)", 1)
        args.netlist.write_text("".join(lines))
        print(f"cut the chain at {match.group(2)}, whose scan input was {scan.group(1).strip()}")
        return 0
    print(f"fewer than {args.skip + 1} scan registers found in {args.netlist}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
