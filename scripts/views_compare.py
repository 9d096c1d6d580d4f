#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# views_compare.py    Read-back port slacks against the sign-off figures
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = {
    "slow": "slow_1p08V_125C",
    "typ":  "typ_1p20V_25C",
    "fast": "fast_1p32V_m40C",
}
MODES = ["func", "func160", "shift", "capture"]
FUNCTIONAL = ["func", "func160"]

# The Liberty model holds arcs alone, so it is read in the functional modes
# only, under each one's constraints
SESSIONS = [("model", mode) for mode in FUNCTIONAL] + [("netlist", mode) for mode in MODES]

# The sign-off figures give the first mode's periods; the 160 MHz grade
# times the core clock at 6.25 ns
MODE_PERIODS = {"func160": {"clk_core": 6.25}}

# Port groups: name, direction, pattern
GROUPS = [
    ("afe_in",    "input",  r"afe_\w+_(rx_data\[\d+\]|rx_valid|tx_req)"),
    ("host_in",   "input",  r"host_(req|we|addr\[\d+\]|wdata\[\d+\])"),
    ("reset_in",  "input",  r"rst_\w+"),
    ("scan_in",   "input",  r"scan_in\[\d+\]"),
    ("afe_out",   "output", r"afe_\w+_tx_data\[\d+\]"),
    ("phase_out", "output", r"phase_cmd\[\d+\]|phase_valid"),
    ("host_out",  "output", r"host_(rdata\[\d+\]|ack)"),
    ("scan_out",  "output", r"scan_out\[\d+\]"),
]

# The model folds the block's clock latency into its arcs, which
# set_max_delay -ignore_clock_latency cannot take out again, so the groups
# that keep such a bound in place of a budget are compared on the netlist.
BOUNDED = {(mode, group) for mode in FUNCTIONAL for group in ("reset_in", "scan_in", "scan_out")}

# A limit of 2% of the period of the clock that the group's budget counts
# against. Port slacks lie near zero in a tight design, so a share of the
# slack itself would demand nothing where it matters, while the period is
# the scale that every budget and uncertainty is set against.
TOLERANCE = 0.02

# Log lines that mean a view was not read cleanly
TROUBLE = re.compile(r"\[(WARNING|ERROR) |^Error|VIEWS FAIL")


def group_of(name, direction):
    for group, side, pattern in GROUPS:
        if side == direction and re.fullmatch(pattern, name):
            return group
    return None


def clock_of(mode, group):
    if mode not in FUNCTIONAL:
        return "clk_scan"
    return "clk_host" if group.startswith("host") else "clk_core"


def worst(rows):
    """Worst slack by (side, group) from (side, start, end, slack) rows."""
    found = {}
    for side, start, end, slack in rows:
        group = group_of(start, "input") or group_of(end, "output")
        if group is None:
            continue
        key = (side, group)
        found[key] = min(found.get(key, slack), slack)
    return found


def read_session(path, failures):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in ("max", "min"):
            failures.append(f"{path}:{number}: unparsed line {line!r}")
            continue
        try:
            rows.append((fields[0], fields[1], fields[2], float(fields[3])))
        except ValueError:
            failures.append(f"{path}:{number}: unparsed slack {fields[3]!r}")
    return rows


def read_signoff(path, failures):
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            failures.append(f"{path}: unparsed line {line!r}")
            continue
        side, slack, end, start = fields[1], fields[4], fields[5], fields[6]
        rows.append((side, start, end, float(slack)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sessions", required=True, type=Path, help="folder of the read-back sessions")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off output folder of the top")
    args = parser.parse_args()

    failures = []
    report_path = args.signoff / "report.json"
    if not report_path.is_file():
        print(f"VIEWS FAIL missing {report_path}")
        return 1
    report = json.loads(report_path.read_text())
    figures = report["figures"]
    items = {item["name"]: item["text"] for item in report["checks"]["slack"]["items"]}

    lines = []
    lines.append(f"{'mode':8} {'corner':6} {'check':5} {'group':10} {'model':>8} {'netlist':>8} "
                 f"{'signoff':>8} {'limit':>6}  result")
    for mode in MODES:
        for corner in CORNERS:
            signoff_tsv = args.signoff / "timing" / mode / CORNERS[corner] / "sta.tsv"
            if not signoff_tsv.is_file():
                failures.append(f"missing {signoff_tsv}")
                continue
            reference = worst(read_signoff(signoff_tsv, failures))

            # The timing folder must be the one that the report sums up
            for side, item in (("max", "output_setup"), ("min", "output_hold")):
                text = items.get(f"{item}/{mode}/{CORNERS[corner]}", "")
                outputs = [value for (row_side, group), value in reference.items()
                           if row_side == side and group.endswith("_out")]
                if not text or not outputs or abs(float(text.split()[0]) - min(outputs)) > 0.001:
                    failures.append(f"{mode} {corner}: {item} of {report_path} ({text.split(',')[0] or 'none'}) "
                                    f"is not the worst output of {signoff_tsv}")

            measured = {}
            for view, session_mode in SESSIONS:
                if session_mode != mode:
                    continue
                stem = args.sessions / f"{view}_{mode}_{corner}"
                log, tsv = stem.with_suffix(".log"), stem.with_suffix(".tsv")
                if not log.is_file():
                    failures.append(f"{view} {mode} {corner}: missing {log}")
                    continue
                text = log.read_text()
                for line in text.splitlines():
                    if TROUBLE.search(line):
                        failures.append(f"{view} {mode} {corner}: {line.strip()}")
                if f"VIEWS READ {view} {mode} {corner}" not in text or not tsv.is_file():
                    failures.append(f"{view} {mode} {corner}: the session did not finish ({log})")
                    continue
                measured[view] = worst(read_session(tsv, failures))

            keys = set(reference)
            for found in measured.values():
                keys |= set(found)
            for side, group in sorted(keys, key=lambda key: (key[0], [g[0] for g in GROUPS].index(key[1]))):
                clock = clock_of(mode, group)
                period = MODE_PERIODS.get(mode, {}).get(clock, figures.get(f"period_{clock}_ns"))
                if period is None:
                    failures.append(f"no period for {clock_of(mode, group)} in {report_path}")
                    continue
                limit = TOLERANCE * period
                expected = reference.get((side, group))
                cells = []
                result = "ok"
                for view in ("model", "netlist"):
                    if view not in measured or (view == "model" and (mode, group) in BOUNDED):
                        cells.append(f"{'-':>8}")
                        continue
                    value = measured[view].get((side, group))
                    cells.append(f"{value:8.3f}" if value is not None else f"{'none':>8}")
                    if value is None or expected is None or abs(value - expected) > limit:
                        result = "FAIL"
                        failures.append(f"{mode} {corner} {side} {group}: {view} "
                                        f"{value if value is not None else 'none'} against sign-off "
                                        f"{expected if expected is not None else 'none'}, limit {limit:.3f} ns")
                check = "setup" if side == "max" else "hold"
                signoff_cell = f"{expected:8.3f}" if expected is not None else f"{'none':>8}"
                lines.append(f"{mode:8} {corner:6} {check:5} {group:10} {cells[0]} {cells[1]} "
                             f"{signoff_cell} {limit:6.3f}  {result}")

    print("\n".join(lines))
    for failure in failures:
        print(f"VIEWS FAIL {failure}")
    if failures:
        return 1
    print(f"VIEWS PASS {len(lines) - 1} port groups agree with sign-off within 2% of their clock period")
    return 0


if __name__ == "__main__":
    sys.exit(main())
