#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_summary.py    Estimated workload power of a level
# -----------------------------------------------------------------------------

import argparse
import sys
from collections import Counter
from pathlib import Path

from power_breakdown import KINDS, read_groups, read_instances

PARTS = ["u_trx_n0", "u_trx_n1", "u_trx_c0", "u_trx_c1"]

# Sign-off power over estimate, by level, stage and kind, from release 1.1
# (run 14). The placed database has no clock tree, so its clock factor is
# large. Registers come out 1.6 (partition) to 1.8 (top) times lower than
# at sign-off for the same pin activity at both stages.
CALIBRATION = {
    ("trx", "3_place"): {"clock": 8.39, "sequential": 1.57, "combinational": 1.05, "macro": 1.00},
    ("trx", "4_cts"): {"clock": 0.96, "sequential": 1.59, "combinational": 1.00, "macro": 1.00},
    ("itacare", "3_place"): {"clock": 5.32, "sequential": 1.78, "combinational": 1.89, "macro": 0.25},
    ("itacare", "4_cts"): {"clock": 0.95, "sequential": 1.82, "combinational": 1.44, "macro": 0.25},
}


def kinds(folder):
    instances = read_instances(folder / "instances.tsv")
    groups, _ = read_groups(folder / "clocks.log")
    totals = Counter()
    for instance in instances.values():
        if not instance.cell.startswith("sg13g2_"):
            kind = "macro"
        else:
            kind = groups.get(instance.name, "combinational")
        totals[kind] += instance.total * 1e3
        totals["total"] += instance.total * 1e3
        totals["leakage"] += instance.leakage * 1e3
    return totals


def calibrated(values, level, stage):
    factors = CALIBRATION.get((level, stage))
    if factors is None:
        return None
    result = Counter({kind: values[kind] * factors[kind] for kind in KINDS})
    result["total"] = sum(result[kind] for kind in KINDS)
    result["leakage"] = values["leakage"]
    return result


def table(rows):
    headers = ["Power (mW)"] + [kind.capitalize() for kind in KINDS] + ["Total", "Leakage"]
    cells = [[label] + [f"{values[key]:.2f}" for key in KINDS + ["total", "leakage"]] for label, values in rows]
    widths = [max(len(row[index]) for row in [headers] + cells) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join([row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])])

    return "\n".join([rule, line(headers), rule] + [line(row) for row in cells] + [rule])


def main():
    parser = argparse.ArgumentParser(description="Estimated workload power of a level")
    parser.add_argument("folder", type=Path, help="partition estimate, one folder an instance")
    parser.add_argument("--top", type=Path, help="estimate of the top's own logic")
    parser.add_argument("--stage", default="3_place", help="flow stage of the databases")
    args = parser.parse_args()

    folders = [args.folder / name for name in PARTS] + ([args.top] if args.top else [])
    done = [folder for folder in folders
            if (folder / "instances.tsv").is_file() and (folder / "clocks.log").is_file()]
    if args.folder / PARTS[0] not in done or (args.top and args.top not in done):
        missing = [str(folder) for folder in [args.folder / PARTS[0]] + ([args.top] if args.top else [])
                   if folder not in done]
        print(f"FAIL  power_summary: no estimate in {', '.join(missing)}")
        return 1

    parts = [(name, kinds(args.folder / name)) for name in PARTS if args.folder / name in done]
    rows = list(parts)
    text = ["Estimated power of the workload", "===============================", ""]
    if args.top:
        own = kinds(args.top)
        rows.append(("top's own logic", own))
        own_calibrated = calibrated(own, "itacare", args.stage)
        if own_calibrated:
            rows.append(("top's own logic, calibrated", own_calibrated))
        counted = Counter(own)
        for key, value in parts[0][1].items():
            counted[key] += 4 * value
        rows.append(("top, 4 x u_trx_n0", counted))
        part_calibrated = calibrated(parts[0][1], "trx", args.stage)
        if own_calibrated and part_calibrated:
            counted = Counter(own_calibrated)
            for key, value in part_calibrated.items():
                counted[key] += 4 * value
            rows.append(("top, 4 x u_trx_n0, calibrated", counted))
        text.append("The top counts u_trx_n0 four times, as the sign-off check does.")
        if len(parts) == len(PARTS):
            summed = Counter(own)
            for _, values in parts:
                summed.update(values)
            rows.append(("top, the four instances", summed))
            text[-1] += " Beside it stands the sum of the four instances, each with its own activity."
    else:
        text.append("The partition's figure is that of u_trx_n0, and every other instance listed ran the "
                    "same workload with its own activity.")
        part_calibrated = calibrated(parts[0][1], "trx", args.stage)
        if part_calibrated:
            rows.append(("u_trx_n0, calibrated", part_calibrated))
    text.append("Calibrated rows scale each kind by the ratio of sign-off to estimate on release 1.1.")
    text += ["", table(rows)]
    print("\n".join(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
