#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_design.py    Design description of the patched sources of release 1.1
# -----------------------------------------------------------------------------
#
# Writes design.json again with every RTL, bench and model path moved into the
# folder that holds the patched copy, so that the sign-off of the ECO level
# reads the patched design. It fails on a path that the copy lacks.

import argparse
import json
import os
import sys


def moved(path, source):
    if path.startswith(("rtl/", "tb/", "model")):
        new = os.path.join(source, path)
        if not os.path.exists(new):
            sys.exit(f"eco_design: {new} missing from the patched copy")
        return new
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("source", help="folder of the patched copy, relative to the project's root")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    design["files"] = [moved(path, args.source) for path in design["files"]]
    design["bench"]["files"] = [moved(path, args.source) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], args.source)
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
