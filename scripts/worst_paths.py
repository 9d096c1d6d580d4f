#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# worst_paths.py    Worst setup and hold paths from sign-off reports
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

PATH = re.compile(r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)",
                  re.M | re.S)


def read_paths(report):
    text = report.read_text()
    paths = [(float(slack), start, end) for start, end, slack, _ in PATH.findall(text)]
    if not paths or len(paths) != text.count("Startpoint:"):
        raise ValueError(f"{report}: {len(paths)} paths read of {text.count('Startpoint:')}")
    return sorted(paths)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders, one a level")
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()

    failed = False
    for run in map(Path, args.runs):
        corners = sorted(run.glob("timing/*/*/setup.rpt"))
        if not corners:
            print(f"FAIL  worst_paths: no timing reports under {run}")
            failed = True
            continue
        for setup in corners:
            mode, corner = setup.parent.parent.name, setup.parent.name
            for check, report in (("setup", setup), ("hold", setup.with_name("hold.rpt"))):
                try:
                    paths = read_paths(report)
                except (OSError, ValueError) as error:
                    print(f"FAIL  worst_paths: {error}")
                    failed = True
                    continue
                for slack, start, end in paths[:args.count]:
                    print(f"{run.name:<8} {mode:<8} {corner:<16} {check:<6} {slack:8.3f}  {start}  ->  {end}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
