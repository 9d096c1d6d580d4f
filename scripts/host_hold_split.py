#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# host_hold_split.py    Host input hold paths split by part
# -----------------------------------------------------------------------------

import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
ROW = re.compile(r"^\s*((?:-?\d+\.\d+\s+)+)([v^]\s+)?(\S.*?)\s*$")


def pin_kind(description):
    name = description.split(" (")[0]
    if description.endswith("(in)"):
        return "port"
    if name.rsplit("/", 1)[-1] in OUTPUT_PINS:
        return "cell"
    return "wire"


def clock_part(path, rows, prefix):
    """Latency at the last pin, split into wire, select, balance and other cells."""
    part = {f"{prefix}_wire": 0.0, f"{prefix}_select": 0.0, f"{prefix}_balance": 0.0, f"{prefix}_cells": 0.0}
    for delay, time, description in rows:
        kind = pin_kind(description)
        if kind == "wire":
            part[f"{prefix}_wire"] += delay
        elif kind == "cell":
            if "u_mux_" in description:
                part[f"{prefix}_select"] += delay
            elif "test_clock_delay" in description:
                part[f"{prefix}_balance"] += delay
            else:
                part[f"{prefix}_cells"] += delay
        else:
            part[f"{prefix}_cells"] += delay
    feed = [time for _, time, description in rows if "u_mux_" in description and pin_kind(description) == "wire"]
    part[f"{prefix}_feed"] = feed[0] if feed else float("nan")
    part[f"{prefix}_latency"] = rows[-1][1] if rows else 0.0
    part[f"{prefix}_pin"] = rows[-1][2].split(" (")[0] if rows else ""
    path.update(part)


def parse_path(text):
    path = {}
    start = re.search(r"Startpoint: (\S+)", text)
    end = re.search(r"Endpoint: (\S+)", text)
    path["start"] = start.group(1) if start else ""
    path["end"] = end.group(1) if end else ""
    phase = "before"
    launch, data, capture = [], [], []
    for line in text.splitlines():
        match = ROW.match(line)
        if not match:
            continue
        numbers = [float(value) for value in match.group(1).split()]
        description = match.group(3)
        delay, time = (numbers[-2], numbers[-1]) if len(numbers) >= 2 else (0.0, numbers[-1])
        if description.startswith("clock ") and "edge)" in description:
            phase = "launch" if phase == "before" else "capture"
            continue
        if description.startswith("clock source latency"):
            continue
        if description == "input external delay":
            path["input_delay"] = delay
            phase = "data"
            continue
        if description == "data arrival time":
            path["arrival"] = time
            phase = "after_data"
            continue
        if description == "clock uncertainty":
            path["uncertainty"] = delay
            phase = "checks"
            continue
        if description.startswith("clock reconvergence pessimism"):
            path["crpr"] = delay
            continue
        if description.startswith("library hold time"):
            path["hold_time"] = delay
            continue
        if description.startswith("slack"):
            path["slack"] = numbers[-1]
            continue
        if match.group(2) is None:
            continue
        row = (delay, time, description)
        if phase == "launch":
            launch.append(row)
        elif phase == "data":
            data.append(row)
        elif phase == "capture":
            capture.append(row)
    if "slack" not in path:
        return None
    clock_part(path, launch, "launch")
    clock_part(path, capture, "capture")
    path["data_port"] = sum(delay for delay, _, description in data if pin_kind(description) == "port")
    path["data_wire"] = sum(delay for delay, _, description in data if pin_kind(description) == "wire")
    path["data_cells"] = sum(delay for delay, _, description in data if pin_kind(description) == "cell")
    path["data_delay"] = path["data_port"] + path["data_wire"] + path["data_cells"]
    return path


def read_report(name):
    with open(name) as stream:
        text = stream.read()
    header = {}
    for line in text.splitlines()[:12]:
        if line.startswith("hold WNS"):
            _, _, scene, value = line.split()
            header[f"wns_{scene}"] = float(value)
    paths = [parse_path("Startpoint:" + chunk) for chunk in text.split("Startpoint:")[1:]]
    return header, [path for path in paths if path]


COLUMNS = [
    ("slack", "slack"),
    ("launch_latency", "ref"),
    ("launch_feed", "ref feed"),
    ("launch_wire", "ref wire"),
    ("data_delay", "data"),
    ("data_wire", "data wire"),
    ("capture_latency", "capture"),
    ("capture_wire", "cap wire"),
    ("capture_select", "select"),
    ("capture_balance", "balance"),
    ("uncertainty", "uncert"),
    ("crpr", "crpr"),
    ("hold_time", "hold"),
]


def main():
    parser = argparse.ArgumentParser(description="Split host input hold paths of trace reports")
    parser.add_argument("reports", nargs="+", help="reports of host_hold_trace.tcl, as NAME=FILE")
    parser.add_argument("--endpoint", action="append", default=[], help="endpoint to list (default: the worst)")
    arguments = parser.parse_args()

    width = max(len(spec.split("=", 1)[0]) for spec in arguments.reports)
    heading = f"{'case':<{width}}  {'endpoint':<30}" + "".join(f"{title:>10}" for _, title in COLUMNS)
    print(heading)
    failed = False
    for spec in arguments.reports:
        name, file = spec.split("=", 1)
        header, paths = read_report(file)
        if not paths:
            print(f"{name}: no host input path in {file}", file=sys.stderr)
            failed = True
            continue
        chosen = [path for path in paths if path["end"] in arguments.endpoint]
        if not arguments.endpoint:
            chosen = [min(paths, key=lambda path: path["slack"])]
        if arguments.endpoint and len(chosen) != len(arguments.endpoint):
            print(f"{name}: some endpoints are missing from {file}", file=sys.stderr)
            failed = True
        for path in chosen:
            values = "".join(f"{path.get(key, float('nan')):>10.4f}" for key, _ in COLUMNS)
            print(f"{name:<{width}}  {path['end']:<30}{values}")
        worst = min(paths, key=lambda path: path["slack"])
        reference = paths[0]["launch_pin"]
        print(f"{'':<{width}}  worst {worst['slack']:.4f} at {worst['end']}, {len(paths)} paths, reference {reference}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
