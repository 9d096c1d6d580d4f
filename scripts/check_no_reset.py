#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_no_reset.py    Registers that must have no asynchronous reset
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description="Checks that the named registers' reset pins are tied inactive.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("patterns", nargs="+", help="instance name patterns, without the leading backslash")
    args = parser.parse_args()

    try:
        text = args.netlist.read_text()
    except OSError as error:
        print(f"FAIL  no_reset: {error}")
        return 1

    tied_high, registers = {"1'b1", "1'h1"}, []
    for cell, name, body in INSTANCE.findall(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if cell.startswith("sg13g2_tiehi") and "L_HI" in pins:
            tied_high.add(pins["L_HI"])
        if "RESET_B" in pins:
            plain = name.lstrip("\\")
            if any(fnmatch.fnmatchcase(plain, pattern) for pattern in args.patterns):
                registers.append((plain, pins["RESET_B"]))

    if not registers:
        print(f"FAIL  no_reset: no register matches {' '.join(args.patterns)}")
        return 1
    reset = [name for name, net in registers if net not in tied_high]
    for name in reset[:8]:
        print(f"  {name} has a reset")
    if reset:
        print(f"FAIL  no_reset: {len(reset)} of {len(registers)} registers have a reset")
        return 1
    print(f"PASS  no_reset: {len(registers)} registers, every reset pin tied inactive")
    return 0


if __name__ == "__main__":
    sys.exit(main())
