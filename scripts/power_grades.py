#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_grades.py    Workload power of both levels at each grade
# -----------------------------------------------------------------------------

import argparse
import csv
import json
import sys
from pathlib import Path

PARTS = ["u_trx_n0", "u_trx_n1", "u_trx_c0", "u_trx_c1"]


def fail(message):
    print(f"FAIL  power_grades: {message}")
    sys.exit(1)


def power(report):
    path = Path(report)
    if not path.is_file():
        fail(f"no report {report}")
    figures = json.loads(path.read_text()).get("figures", {})
    if "power_mw" not in figures:
        fail(f"no power figure in {report}")
    return figures["power_mw"]


# What the top counted for each partition: its total less every other
# instance. A partition counted from its own full run has its power in its
# row, while one given as macro_mw has an empty row and the figure added to
# the total, so the difference holds both.
def counted(report, total):
    table = Path(report).parent / "power" / "instances.tsv"
    if not table.is_file():
        fail(f"no instance power beside {report}")
    with table.open() as handle:
        rows = {row["instance"]: float(row["total_w"]) * 1e3 for row in csv.DictReader(handle, delimiter="\t")}
    missing = [part for part in PARTS if part not in rows]
    if missing:
        fail(f"{', '.join(missing)} not in {table}")
    others = sum(power for instance, power in rows.items() if instance not in PARTS)
    return (total - others) / len(PARTS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trx")
    parser.add_argument("itacare")
    parser.add_argument("trx160")
    parser.add_argument("itacare160")
    args = parser.parse_args()

    for mode, trx, top in (("func", args.trx, args.itacare), ("func160", args.trx160, args.itacare160)):
        partition = power(trx)
        total = power(top)
        each = counted(top, total)
        print(f"POWER {mode:8s} trx {partition:7.2f} mW  itacare {total:7.2f} mW  "
              f"partitions counted at {each:.2f} mW each")
        if abs(each - partition) > 0.01 * partition:
            fail(f"{mode}: the top counts a partition at {each:.2f} mW against {partition:.2f} mW from its own run")


if __name__ == "__main__":
    main()
