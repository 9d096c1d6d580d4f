#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# endpoint_groups.py    Failing setup endpoints grouped by cause
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# -----------------------------------------------------------------------------
# Causes
# -----------------------------------------------------------------------------

# The first rule that matches gives the cause, so the order matters: a path
# from an SRAM through a multiplier counts as an SRAM read. Each rule tests
# one field of the endpoint with a regular expression; "path" is every
# instance on the path, start and end included, and "clocks" is the launch
# and capture clock as "launch>capture". An accumulator counts with the
# multipliers, because its carry chain is balanced against the product
# stage before it, and so does a product register of a multiply written
# inline (the transmit filter's product_high and product_low).
SRAM = r"^RM_IHPSG13_2P_"
MULTIPLIER = r"(^|[./])u_(\w*product|\w*multiplier|newest_tap)[./]"
ACCUMULATOR = r"(^|[./])\w*(sum|partial|accumulator|product\w*)\[\d+\]"
PARTITION = r"^u_trx_\w+/"

RULES = [
    ("SRAM read",         "start_cell", SRAM),
    ("SRAM input",        "end_cell",   SRAM),
    ("multiplier",        "path",       MULTIPLIER),
    ("timing loop",       "path",       r"(^|[./])u_loop[./]|timing_loop"),
    ("multiplier",        "endpoint",   ACCUMULATOR),
    ("crossing",          "clocks",     r"^(clk_host>clk_core|clk_core>clk_host)$"),
    ("partition port",    "start_cell", r"^port$"),
    ("partition port",    "end_cell",   r"^port$"),
    ("partition port",    "startpoint", PARTITION),
    ("partition port",    "endpoint",   PARTITION),
    ("control fanout",    "clocks",     r"^(\w+)>\1$"),
]

CAUSES = list(dict.fromkeys(cause for cause, _, _ in RULES))
UNCLASSIFIED = "unclassified"

# -----------------------------------------------------------------------------
# Endpoint file
# -----------------------------------------------------------------------------

HEADER = ["endpoint", "slack", "startpoint", "start_clock", "end_clock", "start_cell", "end_cell",
          "max_fanout", "instances"]
TRAILER = re.compile(r"^# negative (\d+) written (\d+)$")


class EndpointError(Exception):
    pass


def read_endpoints(path):
    lines = path.read_text().splitlines()
    if not lines:
        raise EndpointError(f"{path}: empty file")
    if lines[0].split("\t") != HEADER:
        raise EndpointError(f"{path}:1: not an endpoint table header: {lines[0][:80]}")

    endpoints = []
    negative = None
    for number, line in enumerate(lines[1:], start=2):
        trailer = TRAILER.match(line)
        if trailer:
            if number != len(lines):
                raise EndpointError(f"{path}:{number}: closing line before the end of the file")
            negative, written = int(trailer.group(1)), int(trailer.group(2))
            continue
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER):
                raise ValueError(f"{len(fields)} fields of {len(HEADER)}")
            endpoint = dict(zip(HEADER, fields))
            endpoint["slack"] = float(endpoint["slack"])
            endpoint["max_fanout"] = int(endpoint["max_fanout"])
        except ValueError as error:
            raise EndpointError(f"{path}:{number}: unparsed line ({error}): {line[:80]}") from None
        endpoints.append(endpoint)

    if negative is None:
        raise EndpointError(f"{path}: no closing line, so the file may be cut short")
    if written != len(endpoints):
        raise EndpointError(f"{path}: closing line counts {written} endpoints, the file holds {len(endpoints)}")
    return endpoints, negative


# -----------------------------------------------------------------------------
# Classification
# -----------------------------------------------------------------------------

def fields_of(endpoint):
    # Names read from a DEF keep the backslash of an escaped hierarchy, and a
    # netlist that keeps its modules divides the hierarchy with a slash.
    def plain(name):
        return name.replace("\\", "")

    return {
        "startpoint": [plain(endpoint["startpoint"])],
        "endpoint":   [plain(endpoint["endpoint"])],
        "start_cell": [endpoint["start_cell"]],
        "end_cell":   [endpoint["end_cell"]],
        "clocks":     [f"{endpoint['start_clock']}>{endpoint['end_clock']}"],
        "path":       [plain(name) for name in endpoint["instances"].split(",") if name],
    }


def classify(endpoint, rules):
    fields = fields_of(endpoint)
    for cause, field, pattern in rules:
        if any(re.search(pattern, value) for value in fields[field]):
            return cause
    return UNCLASSIFIED


def group(endpoints, rules):
    groups = {cause: [] for cause in CAUSES}
    for endpoint in endpoints:
        endpoint["cause"] = classify(endpoint, rules)
        groups.setdefault(endpoint["cause"], []).append(endpoint)
    rows = []
    for cause, members in groups.items():
        worst = min(members, key=lambda member: member["slack"]) if members else None
        rows.append((cause, len(members), worst))
    return rows


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def text_table(rows):
    lines = [f"{'cause':<16} {'endpoints':>9} {'worst':>8}  example endpoint"]
    for cause, count, worst in rows:
        slack = f"{worst['slack']:8.3f}" if worst else f"{'-':>8}"
        example = worst["endpoint"] if worst else "-"
        lines.append(f"{cause:<16} {count:>9} {slack}  {example}")
    return "\n".join(lines)


def rst_table(rows):
    body = []
    for cause, count, worst in rows:
        slack = f"{worst['slack']:.3f}" if worst else "none"
        example = f"``{worst['endpoint']}``" if worst else "none"
        body.append((cause[0].upper() + cause[1:], str(count), slack, example))
    heads = ("Cause", "Endpoints", "Worst slack (ns)", "Example endpoint")
    widths = [max(len(row[column]) for row in body + [heads]) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return "\n".join([rule, line(heads), rule, *map(line, body), rule]) + "\n"


def write_assigned(path, endpoints):
    with path.open("w") as stream:
        stream.write("cause\tslack\tendpoint\tstartpoint\n")
        for endpoint in sorted(endpoints, key=lambda member: member["slack"]):
            stream.write(f"{endpoint['cause']}\t{endpoint['slack']:.3f}\t{endpoint['endpoint']}\t"
                         f"{endpoint['startpoint']}\n")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Group failing setup endpoints by cause.")
    parser.add_argument("endpoints", type=Path, help="table written by endpoint_timing.tcl")
    parser.add_argument("--rst", type=Path, help="also write the table as reStructuredText")
    parser.add_argument("--assigned", type=Path, help="also write each endpoint with its cause")
    parser.add_argument("--strict", action="store_true", help="fail on an endpoint that no rule matches")
    args = parser.parse_args()

    try:
        endpoints, negative = read_endpoints(args.endpoints)
    except (OSError, EndpointError) as error:
        print(f"FAIL  endpoint_groups: {error}")
        return 1

    rows = group(endpoints, RULES)
    print(text_table(rows))
    print(f"{'total':<16} {len(endpoints):>9}")
    if negative > len(endpoints):
        print(f"NOTE  endpoint_groups: {negative} endpoints fail, the first {len(endpoints)} are grouped")

    if args.rst:
        args.rst.write_text(rst_table(rows))
    if args.assigned:
        write_assigned(args.assigned, endpoints)

    unclassified = [endpoint for endpoint in endpoints if endpoint["cause"] == UNCLASSIFIED]
    if args.strict and unclassified:
        print(f"FAIL  endpoint_groups: {len(unclassified)} endpoints match no rule, "
              f"first {unclassified[0]['endpoint']}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
