#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# supply_sources.py    Supply taps of a routed DEF as sign-off sources
# -----------------------------------------------------------------------------

import argparse
import re
import sys
import tomllib

RAILS = {"POWER": "VDD", "GROUND": "VSS"}
TOLERANCE = 0.001


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

def read_taps(path):
    text = open(path).read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    pins = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not units or not pins:
        raise ValueError(f"{path}: no UNITS or PINS section")
    dbu = int(units.group(1))

    taps = {name: [] for name in RAILS.values()}
    for pin in re.split(r"^\s*-\s+", pins.group(1), flags=re.M)[1:]:
        use = re.search(r"\+\s+USE\s+(\w+)", pin)
        if not use or use.group(1) not in RAILS or "+ SPECIAL" not in pin:
            continue
        rail = RAILS[use.group(1)]
        ports = re.split(r"\+\s+PORT\b", pin)[1:] or [pin]
        for port in ports:
            shape = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not shape or not place:
                raise ValueError(f"{path}: unparsed {rail} pin port: {port.strip()[:80]}")
            if place.group(3) != "N":
                raise ValueError(f"{path}: {rail} pin in orientation {place.group(3)}")
            layer = shape.group(1)
            x1, y1, x2, y2 = (int(value) for value in shape.groups()[1:])
            x = (int(place.group(1)) + (x1 + x2) / 2) / dbu
            y = (int(place.group(2)) + (y1 + y2) / 2) / dbu
            taps[rail].append((layer, round(x, 3), round(y, 3)))
    for rail in taps:
        taps[rail].sort(key=lambda tap: (-tap[2], tap[1]))
    return taps


# -----------------------------------------------------------------------------
# Sign-off configuration
# -----------------------------------------------------------------------------

def read_sources(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    sources = config.get("power", {}).get("sources")
    if not sources:
        raise ValueError(f"{path}: no [power.sources]")
    return {rail: sorted(((layer, float(x), float(y)) for layer, x, y in points),
                         key=lambda tap: (-tap[2], tap[1]))
            for rail, points in sources.items()}


def toml_lines(taps):
    lines = ["[power.sources]"]
    for rail, points in taps.items():
        lines.append(f"{rail} = [")
        for index in range(0, len(points), 3):
            row = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points[index:index + 3])
            lines.append(f"    {row},")
        lines.append("]")
    return lines


def compare(taps, sources):
    faults = []
    for rail in RAILS.values():
        built = taps.get(rail, [])
        listed = sources.get(rail, [])
        if len(built) != len(listed):
            faults.append(f"{rail}: {len(built)} taps in the layout, {len(listed)} sources listed")
            continue
        for tap, source in zip(built, listed):
            if tap[0] != source[0] or abs(tap[1] - source[1]) > TOLERANCE or abs(tap[2] - source[2]) > TOLERANCE:
                faults.append(f"{rail}: tap {tap[0]} ({tap[1]:.3f}, {tap[2]:.3f}) "
                              f"listed as {source[0]} ({source[1]:.3f}, {source[2]:.3f})")
    return faults


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--check", metavar="TOML", help="compare with the sources of this configuration")
    parser.add_argument("--taps", type=int, default=6, help="taps expected on each rail")
    args = parser.parse_args()

    try:
        taps = read_taps(args.def_file)
        sources = read_sources(args.check) if args.check else None
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  supply_sources: {error}")
        return 1

    faults = [f"{rail}: {len(points)} taps, expected {args.taps}"
              for rail, points in taps.items() if len(points) != args.taps]
    if sources is None:
        print("\n".join(toml_lines(taps)))
    else:
        faults += compare(taps, sources)

    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"FAIL  supply_sources: {len(faults)} faults")
        return 1
    print(f"PASS  supply_sources: {sum(len(points) for points in taps.values())} taps"
          + (f" equal the sources of {args.check}" if sources is not None else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
