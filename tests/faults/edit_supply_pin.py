#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# edit_supply_pin.py    One supply tap moved or removed in a DEF
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

PORT = re.compile(r"( +\+ PORT\n +\+ LAYER \S+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)\n +\+ FIXED \( )(-?\d+)( -?\d+ \) \w+\n)")


def main():
    parser = argparse.ArgumentParser(description="Move or remove the first port of a supply pin")
    parser.add_argument("def_file", type=Path, metavar="DEF")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--move", type=float, metavar="UM", help="shift the port east by this much")
    parser.add_argument("--remove", action="store_true")
    args = parser.parse_args()

    text = args.def_file.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pin = re.search(rf"^ +- {args.net} \+ NET {args.net} \+ SPECIAL.*?;\n", text, re.M | re.S)
    port = PORT.search(text, pin.start(), pin.end()) if pin else None
    if port is None:
        print(f"no port of {args.net} in {args.def_file}")
        return 1

    if args.remove:
        edited = ""
        print(f"removed a port of {args.net} at x = {int(port.group(2)) / units:.3f} um")
    else:
        x = int(port.group(2)) + round(args.move * units)
        edited = port.group(1) + str(x) + port.group(3)
        print(f"moved a port of {args.net} to x = {x / units:.3f} um")
    args.def_file.write_text(text[:port.start()] + edited + text[port.end():])
    return 0


if __name__ == "__main__":
    sys.exit(main())
