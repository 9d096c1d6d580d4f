#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# sync_mtbf.py    Synchronizer flop resolution and MTBF
# -----------------------------------------------------------------------------

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
KIT_NAME = "ihp-sg13g2"

# Flop of every synchronizer stage in the final netlists, after the scan swap
FLOP = "sg13g2_sdfrbpq_1"
TOP = "itacare"
NETLIST = ROOT / "build" / "flow" / TOP / "results" / KIT_NAME / TOP / "base" / "6_final.v"
PLATFORM_LIB = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / KIT_NAME / "lib"

# Hold repair may chain several buffers and delay cells between the stages,
# so a longer chain means the netlist was misread.
MAX_CHAIN = 8

# Edges and loads of the characterization, 20-80% slews as in the Liberty
SLEW_NS = 0.15
LOAD_CELL = "sg13g2_dlygate4sd1_1"

# Swept offset of the data or reset edge before the clock edge
OFFSET_CAPTURED_NS = 0.6
OFFSET_MISSED_NS = -0.3

# Offsets from the balance point at which the clock-to-Q is fitted, in
# decades of seconds
SPAN = (-13.0, -17.0)
SPAN_STEP = 0.5

# Fit acceptance. The slopes of the outer and the inner half of the
# points must agree, which holds only on the logarithmic part of the curve.
MIN_POINTS = 6
MIN_R2 = 0.9999
MAX_HALF_SLOPE_DIFFERENCE = 0.02
TAU_RANGE_PS = (1.0, 300.0)

UNCERTAINTY_NS = 0.2
HOST_PERIOD_NS = 40.0
CORE_PERIODS_NS = {"140 MHz": 7.142, "160 MHz": 6.250}

# A request toggles req_cross and ack_cross twice each. Each toggle of
# req_cross waits for the previous toggle of ack_cross to pass the host's
# two-stage synchronizer and one more register, so a request takes at least
# six host cycles whatever the core clock.
HANDSHAKE_RATE_HZ = 2.0 / (6 * HOST_PERIOD_NS * 1e-9)

# Reset releases are counted at one a second, far above any line card's use.
RESET_RATE_HZ = 1.0

SYNCHRONIZERS = [
    # name                     clock   sweep    rate
    ("u_host.u_sync_req",      "core", "data",  HANDSHAKE_RATE_HZ),
    ("u_host.u_sync_ack",      "host", "data",  HANDSHAKE_RATE_HZ),
    ("u_test.u_rst_sw.u_sync", "core", "reset", RESET_RATE_HZ),
    ("u_rst_ne.u_sync",        "core", "reset", RESET_RATE_HZ),
    ("u_test.u_sync_host",     "host", "reset", RESET_RATE_HZ),
]

MODEL_SECTIONS = {"slow": "mos_ss", "typ": "mos_tt"}


class Failure(Exception):
    pass


# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------


def flow_corners(config):
    text = Path(config).read_text()
    corners = {}
    for kind, volts, fraction, sign, temperature in re.findall(
            r"_(slow|typ)_(\d+)p(\d+)V_(m?)(\d+)C\.lib", text):
        voltage = float(volts + "." + fraction)
        celsius = -int(temperature) if sign else int(temperature)
        corners[kind] = {"name": kind, "voltage": voltage, "temperature": celsius,
                         "liberty": "%s_%sp%sV_%s%sC" % (kind, volts, fraction, sign, temperature),
                         "models": MODEL_SECTIONS[kind]}
    if "slow" not in corners:
        raise Failure("no slow corner Liberty in %s" % config)
    return corners


# -----------------------------------------------------------------------------
# Liberty tables
# -----------------------------------------------------------------------------


def block(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise Failure("unbalanced Liberty group")


def cell_group(liberty, cell):
    match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), liberty)
    if not match:
        raise Failure("cell %s is not in the Liberty" % cell)
    return block(liberty, match.start())


def pin_group(cell_text, pin):
    match = re.search(r"\bpin\s*\(\s*\"?%s\"?\s*\)" % re.escape(pin), cell_text)
    if not match:
        raise Failure("pin %s is missing" % pin)
    return block(cell_text, match.start())


def timing_groups(pin_text):
    groups = []
    for match in re.finditer(r"\btiming\s*\(\s*\)", pin_text):
        groups.append(block(pin_text, match.start()))
    return groups


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def table(group_text, name):
    match = re.search(r"\b%s\s*\(\w*\)" % name, group_text)
    if not match:
        raise Failure("table %s is missing" % name)
    body = block(group_text, match.start())
    index_1 = numbers(re.search(r"index_1\s*\(\"([^\"]*)\"\)", body).group(1))
    index_2 = numbers(re.search(r"index_2\s*\(\"([^\"]*)\"\)", body).group(1))
    rows = re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1)
    values = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", rows)]
    return index_1, index_2, values


def interpolate(axis, value):
    if value <= axis[0]:
        return 0, 0.0
    for index in range(len(axis) - 1):
        if value <= axis[index + 1]:
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])
    return len(axis) - 2, 1.0


def lookup(lookup_table, first, second):
    index_1, index_2, values = lookup_table
    row, row_weight = interpolate(index_1, first)
    column, column_weight = interpolate(index_2, second)
    low = values[row][column] * (1 - column_weight) + values[row][column + 1] * column_weight
    high = values[row + 1][column] * (1 - column_weight) + values[row + 1][column + 1] * column_weight
    return low * (1 - row_weight) + high * row_weight


def pin_capacitance(liberty, cell, pin):
    return float(re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", pin_group(cell_group(liberty, cell), pin)).group(1))


def clock_to_q(flop, load):
    delay = None
    for group in timing_groups(pin_group(flop, "Q")):
        if re.search(r"timing_type\s*:\s*\"?rising_edge", group):
            delay = max(delay or 0.0, lookup(table(group, "cell_rise"), SLEW_NS, load),
                        lookup(table(group, "cell_fall"), SLEW_NS, load))
    if delay is None:
        raise Failure("no clock arc to %s Q" % FLOP)
    return delay


def liberty_figures(liberty_path):
    if not Path(liberty_path).is_file():
        raise Failure("no Liberty %s" % liberty_path)
    liberty = Path(liberty_path).read_text()
    flop = cell_group(liberty, FLOP)

    setup = None
    for group in timing_groups(pin_group(flop, "D")):
        if re.search(r"timing_type\s*:\s*\"?setup_rising", group):
            setup = max(lookup(table(group, "rise_constraint"), SLEW_NS, SLEW_NS),
                        lookup(table(group, "fall_constraint"), SLEW_NS, SLEW_NS))
    if setup is None:
        raise Failure("no setup of %s D in %s" % (FLOP, liberty_path))

    voltage = float(re.search(r"nom_voltage\s*:\s*([0-9.]+)", liberty).group(1))
    temperature = float(re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", liberty).group(1))
    return {"path": str(liberty_path), "text": liberty, "flop": flop, "setup": setup,
            "load": pin_capacitance(liberty, LOAD_CELL, "A"), "voltage": voltage, "temperature": temperature}


def load_delay(liberty, capacitance):
    """Clock-to-Q at the routed load less that at the simulated load."""
    return clock_to_q(liberty["flop"], capacitance) - clock_to_q(liberty["flop"], liberty["load"])


def pin_directions(liberty, cell):
    match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), liberty)
    if not match:
        return None
    cell_text = block(liberty, match.start())
    directions = {}
    for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", cell_text):
        direction = re.search(r"direction\s*:\s*\"?(\w+)", block(cell_text, pin.start()))
        directions[pin.group(1)] = direction.group(1) if direction else None
    return directions


# -----------------------------------------------------------------------------
# Routed netlist
# -----------------------------------------------------------------------------

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def identifier(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(text):
    """Instances of a flat netlist as {name: (cell, {pin: net})}, single-bit pins only."""
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)?\s*\)")
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        pins = {}
        for pin, net in connection.findall(body):
            if net.strip():
                pins[pin] = identifier(net)
        instances[identifier(name)] = (cell, pins)
    return instances


def stage_instance(instances, synchronizer, stage):
    pattern = re.compile(r"%s\.%s\$_DFF_[A-Z0-9]+_$" % (re.escape(synchronizer), stage))
    found = [name for name in instances if pattern.match(name)]
    if len(found) != 1:
        raise Failure("%s: %d instances of %s in the netlist, exactly one expected" % (synchronizer, len(found), stage))
    cell = instances[found[0]][0]
    if cell != FLOP:
        raise Failure("%s: %s is a %s, not %s" % (synchronizer, found[0], cell, FLOP))
    return found[0]


def trace_chains(instances, directions, synchronizers):
    drivers = {}
    for name, (cell, pins) in instances.items():
        pin_kinds = directions(cell)
        if not pin_kinds:
            continue
        for pin, net in pins.items():
            if pin_kinds.get(pin) == "output":
                drivers.setdefault(net, []).append((name, cell, pin))
    return {synchronizer: trace_chain(instances, directions, drivers, synchronizer) for synchronizer in synchronizers}


def trace_chain(instances, directions, drivers, synchronizer):
    """Cells from the first stage's Q to the second stage's D, in signal order."""
    first = stage_instance(instances, synchronizer, "stage1")
    second = stage_instance(instances, synchronizer, "stage2")
    start = instances[first][1].get("Q")
    net = instances[second][1].get("D")
    if start is None or net is None:
        raise Failure("%s: Q of %s or D of %s is not connected" % (synchronizer, first, second))

    # Walk back from D, since every net has one driver
    chain = []
    while net != start:
        driver = drivers.get(net, [])
        if len(driver) != 1:
            raise Failure("%s: net %s has %d drivers in the netlist" % (synchronizer, net, len(driver)))
        name, cell, _ = driver[0]
        inputs = [pin for pin, kind in directions(cell).items() if kind == "input"]
        outputs = [pin for pin, kind in directions(cell).items() if kind == "output"]
        if len(inputs) != 1 or len(outputs) != 1 or inputs[0] not in instances[name][1]:
            raise Failure("%s: %s (%s) drives the path to %s/D and is not a buffer or delay cell"
                          % (synchronizer, name, cell, second))
        chain.insert(0, (name, cell))
        if len(chain) > MAX_CHAIN:
            raise Failure("%s: more than %d cells between the stages" % (synchronizer, MAX_CHAIN))
        net = instances[name][1][inputs[0]]
    return {"first": first, "second": second, "chain": chain}


# -----------------------------------------------------------------------------
# Chain timing
# -----------------------------------------------------------------------------


def chain_timing(args, liberty, traces):
    folder = Path(args.build) / "chains"
    folder.mkdir(parents=True, exist_ok=True)
    lines = ["read_liberty {%s}" % liberty["path"],
             "read_verilog {%s}" % args.netlist,
             "link_design %s" % args.top,
             "read_spef {%s}" % args.spef]
    for synchronizer, trace in traces.items():
        for edge in ("rise", "fall"):
            lines.append('puts "PATH %s %s"' % (synchronizer, edge))
            lines.append("report_checks -unconstrained -%s_through [get_pins {%s/Q}] -to [get_pins {%s/D}]"
                         " -fields {cap} -digits 4" % (edge, trace["first"], trace["second"]))
    lines.append('puts "PATH END"')
    script = folder / "chains.tcl"
    script.write_text("\n".join(lines) + "\n")
    try:
        result = subprocess.run(["sta", "-no_init", "-exit", script.name], cwd=folder,
                                capture_output=True, text=True, timeout=900, check=False)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure("timing analysis did not run: %s" % error)
    (folder / "chains.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "PATH END" not in result.stdout:
        raise Failure("timing analysis failed, see %s" % (folder / "chains.log"))
    return parse_paths(result.stdout, traces)


def parse_paths(report, traces):
    point = re.compile(r"^\s*(?:([0-9.]+)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)/(\w+)\s+\(", re.M)
    sections = re.split(r"^PATH (\S+ \S+)\n", report, flags=re.M)
    timing = {}
    for heading, body in zip(sections[1::2], sections[2::2]):
        if heading == "END":
            continue
        synchronizer, edge = heading.split()
        trace = traces[synchronizer]
        points = [(cap, float(time), instance.replace("\\", ""), pin)
                  for cap, _, time, instance, pin in point.findall(body)]
        if not points:
            raise Failure("%s: no %s path from %s/Q to %s/D in the timing report"
                          % (synchronizer, edge, trace["first"], trace["second"]))
        arrival = {(instance, pin): (cap, time) for cap, time, instance, pin in points}
        through = [instance for _, _, instance, _ in points if instance not in (trace["first"], trace["second"])]
        through = [name for index, name in enumerate(through) if index == 0 or through[index - 1] != name]
        if through != [name for name, _ in trace["chain"]]:
            raise Failure("%s: the timing path runs through %s, the netlist through %s"
                          % (synchronizer, " ".join(through) or "no cell",
                             " ".join(name for name, _ in trace["chain"]) or "no cell"))
        if (trace["first"], "Q") not in arrival or (trace["second"], "D") not in arrival:
            raise Failure("%s: the %s path misses Q or D" % (synchronizer, edge))
        capacitance, launch = arrival[(trace["first"], "Q")]
        if not capacitance:
            raise Failure("%s: no load on %s/Q in the timing report" % (synchronizer, trace["first"]))
        delay = arrival[(trace["second"], "D")][1] - launch
        figures = timing.setdefault(synchronizer, {"delay": 0.0, "capacitance": 0.0})
        figures["delay"] = max(figures["delay"], delay)
        figures["capacitance"] = max(figures["capacitance"], float(capacitance))
    missing = [name for name in traces if name not in timing]
    if missing:
        raise Failure("no timing path for %s" % " ".join(missing))
    return timing


# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------

# Clock edges: the first loads the starting state, the second is swept against
CLOCK_FIRST_NS = 0.35
CLOCK_FALL_NS = 0.85
CLOCK_SWEPT_NS = 1.5
STOP_NS = CLOCK_SWEPT_NS + 2.5


def ramp(time_ns, start, end):
    half = SLEW_NS / 0.6 / 2
    return "%.17gn %.17g %.17gn %.17g" % (time_ns - half, start, time_ns + half, end)


def deck_text(corner, sweep, offset_ns, cell):
    vdd = corner["voltage"]
    half = vdd / 2
    edge_ns = CLOCK_SWEPT_NS - offset_ns

    clock = "0 0 %s %s %s" % (ramp(CLOCK_FIRST_NS, 0, vdd), ramp(CLOCK_FALL_NS, vdd, 0),
                              ramp(CLOCK_SWEPT_NS, 0, vdd))
    if sweep == "data_rise":
        data = "0 0 %s" % ramp(edge_ns, 0, vdd)
        reset = "0 0 %s" % ramp(0.05, 0, vdd)
        target = "rise=1"
    elif sweep == "data_fall":
        data = "0 %g %s" % (vdd, ramp(edge_ns, vdd, 0))
        reset = "0 0 %s" % ramp(0.05, 0, vdd)
        target = "fall=1"
    elif sweep == "reset":
        data = "0 %g" % vdd
        reset = "0 0 %s" % ramp(edge_ns, 0, vdd)
        target = "rise=1"
    else:
        raise Failure("unknown sweep %s" % sweep)

    return "\n".join([
        "* %s %s at the %s corner, edge %.6g ns before the clock" % (cell, sweep, corner["name"], offset_ns),
        ".lib cornerMOSlv.lib %s" % corner["models"],
        ".include sg13g2_stdcell.spice",
        ".temp %g" % corner["temperature"],
        ".option reltol=1e-5 abstol=1e-14 vntol=1e-7 method=gear",
        "",
        "VDD vdd 0 %g" % vdd,
        "VCLK clk 0 pwl(%s)" % clock,
        "VD d 0 pwl(%s)" % data,
        "VRESET reset_n 0 pwl(%s)" % reset,
        "",
        "XSTAGE q clk d reset_n 0 0 vdd 0 %s" % cell,
        "XLOAD q vdd 0 load_out %s" % LOAD_CELL,
        "",
        ".control",
        "tran 10p %gn 0 2p" % STOP_NS,
        "meas tran clock_edge when v(clk)=%g rise=2" % half,
        "meas tran clock_to_q trig v(clk) val=%g rise=2 targ v(q) val=%g %s" % (half, half, target),
        ".endc",
        ".end",
        "",
    ])


def run_deck(folder, name, text):
    deck = folder / (name + ".sp")
    deck.write_text(text)
    environment = dict(os.environ, PDK=KIT_NAME, OMP_THREAD_LIMIT="1", OMP_NUM_THREADS="1")
    try:
        result = subprocess.run(["ngspice", "-b", deck.name], cwd=folder, env=environment,
                                capture_output=True, text=True, timeout=600, check=False)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure("ngspice did not run on %s: %s" % (deck, error))
    output = result.stdout + result.stderr
    (folder / (name + ".log")).write_text(output)

    measures = {}
    for key, value in re.findall(r"^(\w+)\s*=\s*([-+0-9.eE]+)", output, re.M):
        measures[key] = float(value)

    # The clock measure always exists once the transient has run
    if result.returncode != 0 or "clock_edge" not in measures:
        tail = "\n".join(output.strip().splitlines()[-6:])
        raise Failure("ngspice failed on %s (exit %d):\n%s" % (deck, result.returncode, tail))
    return measures.get("clock_to_q")


# -----------------------------------------------------------------------------
# Sweep
# -----------------------------------------------------------------------------


def sweep_curve(folder, corner, sweep, cell, jobs, span):
    folder.mkdir(parents=True, exist_ok=True)
    counter = [0]

    def evaluate(offsets):
        names = []
        for offset in offsets:
            counter[0] += 1
            names.append("run%03d" % counter[0])
        with ThreadPoolExecutor(max_workers=jobs) as pool:
            results = pool.map(lambda item: run_deck(folder, item[0], deck_text(corner, sweep, item[1], cell)),
                               zip(names, offsets))
            return list(results)

    # nominal clock-to-Q and the bracket around the balance point
    nominal, missed = evaluate([OFFSET_CAPTURED_NS, OFFSET_MISSED_NS])
    if nominal is None:
        raise Failure("%s %s: no clock-to-Q with the edge %.2f ns ahead of the clock, so the deck has no crossing"
                      % (corner["name"], sweep, OFFSET_CAPTURED_NS))
    if missed is not None:
        raise Failure("%s %s: the edge %.2f ns after the clock is still captured, so no balance point lies between"
                      % (corner["name"], sweep, -OFFSET_MISSED_NS))

    # balance point, split in jobs + 1 parts a round
    low, high = OFFSET_MISSED_NS * 1e-9, OFFSET_CAPTURED_NS * 1e-9
    resolution = 10 ** min(span) / 100
    while high - low > resolution:
        step = (high - low) / (jobs + 1)
        offsets = [low + step * k for k in range(1, jobs + 1)]
        captured = [value is not None for value in evaluate([offset * 1e9 for offset in offsets])]
        for offset, taken in zip(offsets, captured):
            if taken:
                high = offset
                break
            low = offset
        else:
            low = offsets[-1]

    # clock-to-Q against the distance from the balance point
    balance = (low + high) / 2
    exponents = frange(max(span), min(span), -SPAN_STEP)
    distances = [10 ** exponent for exponent in exponents]
    delays = evaluate([(balance + distance) * 1e9 for distance in distances])
    for distance, delay in zip(distances, delays):
        if delay is None:
            raise Failure("%s %s: no clock-to-Q at %.1e s from the balance point" % (corner["name"], sweep, distance))

    points = list(zip(distances, [delay * 1e9 for delay in delays]))
    with open(folder / "points.tsv", "w") as handle:
        handle.write("distance_s\tclock_to_q_ns\n")
        for distance, delay in points:
            handle.write("%.3e\t%.6f\n" % (distance, delay))
    return {"nominal": nominal * 1e9, "balance": balance * 1e9, "points": points, "runs": counter[0]}


def frange(start, stop, step):
    values = []
    value = start
    while (step < 0 and value >= stop - 1e-9) or (step > 0 and value <= stop + 1e-9):
        values.append(round(value, 6))
        value += step
    return values


# -----------------------------------------------------------------------------
# Fit and MTBF
# -----------------------------------------------------------------------------


def line(points):
    xs = [math.log(distance * 1e9) for distance, _ in points]
    ys = [delay for _, delay in points]
    count = len(points)
    mean_x = sum(xs) / count
    mean_y = sum(ys) / count
    spread = sum((x - mean_x) ** 2 for x in xs)
    slope = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys)) / spread
    intercept = mean_y - slope * mean_x
    residual = sum((y - intercept - slope * x) ** 2 for x, y in zip(xs, ys))
    total = sum((y - mean_y) ** 2 for y in ys)
    r2 = 1 - residual / total if total > 0 else 0.0
    return slope, intercept, r2


def fit_resolution(points, nominal):
    """Fit t = k - tau * ln(distance) and return tau and T0 in ns."""
    if len(points) < MIN_POINTS:
        raise Failure("fit: %d points, at least %d needed" % (len(points), MIN_POINTS))
    points = sorted(points, reverse=True)
    slope, intercept, r2 = line(points)
    tau = -slope

    half = len(points) // 2
    outer = -line(points[:half + 1])[0]
    inner = -line(points[half:])[0]
    if abs(outer - inner) > MAX_HALF_SLOPE_DIFFERENCE * tau:
        raise Failure("fit: tau %.2f ps on the outer half and %.2f ps on the inner half, so the points are "
                      "not on the logarithmic part" % (outer * 1e3, inner * 1e3))
    if r2 < MIN_R2:
        raise Failure("fit: R2 %.6f below %g" % (r2, MIN_R2))
    if not TAU_RANGE_PS[0] <= tau * 1e3 <= TAU_RANGE_PS[1]:
        raise Failure("fit: tau %.2f ps outside %g to %g ps" % (tau * 1e3, *TAU_RANGE_PS))

    # A late edge leaves an equal window on the other side of the balance
    # point, so the window of both sides is twice the one measured.
    t0 = 2 * math.exp((intercept - nominal) / tau)
    return {"tau": tau, "t0": t0, "r2": r2, "intercept": intercept}


def resolution_time(period, clock_to_q, setup, stage_delay, uncertainty=UNCERTAINTY_NS):
    return period - clock_to_q - stage_delay - setup - uncertainty


def mtbf_seconds(resolution, tau, t0, clock_hz, data_hz):
    """MTBF = exp(tr / tau) / (T0 * f_clock * f_data), times in ns."""
    return math.exp(resolution / tau) / (t0 * 1e-9 * clock_hz * data_hz)


def years(seconds):
    return seconds / (365.25 * 24 * 3600)


def format_years(value):
    if value >= 1e100:
        return "%.0e" % value
    if value >= 1e4:
        return "%.1e" % value
    return "%.3g" % value


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------


def characterize(args, corner, sweeps, jobs):
    kit = Path(os.environ["PDK_ROOT"]) / KIT_NAME
    fits = {}
    for sweep in sweeps:
        folder = Path(args.build) / ("%s_%s" % (corner["name"], sweep))
        folder.mkdir(parents=True, exist_ok=True)

        # ngspice reads the kit's .spiceinit from its working folder
        shutil.copy(kit / "libs.tech" / "ngspice" / ".spiceinit", folder / ".spiceinit")
        curve = sweep_curve(folder, corner, sweep, args.cell, jobs, args.span)
        fit = fit_resolution(curve["points"], curve["nominal"])
        fit.update(curve)
        fits[sweep] = fit
        print("%-5s %-9s  nominal %.3f ns  balance %.4f ns  tau %.2f ps  T0 %.3g ps  R2 %.5f  (%d runs)"
              % (corner["name"], sweep, curve["nominal"], curve["balance"], fit["tau"] * 1e3,
                 fit["t0"] * 1e3, fit["r2"], curve["runs"]), flush=True)
    return fits


def combine(fits, kind):
    if kind == "data":
        parts = [fits["data_rise"], fits["data_fall"]]
        return {"tau": max(part["tau"] for part in parts),
                "t0": sum(part["t0"] for part in parts) / len(parts),
                "clock_to_q": max(part["nominal"] for part in parts)}
    part = fits["reset"]
    return {"tau": part["tau"], "t0": part["t0"], "clock_to_q": part["nominal"]}


def routed_chains(args, liberty):
    netlist = Path(args.netlist)
    if not netlist.is_file():
        raise Failure("no routed netlist %s" % netlist)

    cache = {}

    def directions(cell):
        if cell not in cache:
            cache[cell] = pin_directions(liberty["text"], cell)
        return cache[cell]

    traces = trace_chains(read_netlist(netlist.read_text()), directions, [row[0] for row in SYNCHRONIZERS])

    if not Path(args.spef).is_file():
        raise Failure("no parasitics %s" % args.spef)
    if shutil.which("sta") is None:
        raise Failure("sta is not installed")
    timing = chain_timing(args, liberty, traces)

    print("Chains in %s, delays from %s with %s" % (netlist, Path(liberty["path"]).name, Path(args.spef).name))
    for name, trace in traces.items():
        figures = timing[name]
        figures["load_delay"] = load_delay(liberty, figures["capacitance"])
        cells = ", ".join("%s %s" % (instance, cell) for instance, cell in trace["chain"]) or "none"
        print("%-24s Q load %.4f pF (+%.3f ns)  chain %.3f ns  %s"
              % (name, figures["capacitance"], figures["load_delay"], figures["delay"], cells))
    print(flush=True)
    return timing


def report(fits, liberty, timing):
    print()
    print("Resolution time = period - clock-to-Q at the routed load - chain - setup %.3f ns - uncertainty %.2f ns"
          % (liberty["setup"], UNCERTAINTY_NS))
    print()
    print("%-24s %-5s %-6s %10s %9s %12s %9s %12s" % (
        "Synchronizer", "Clock", "Sweep", "Rate Hz", "tr140 ns", "MTBF140 yr", "tr160 ns", "MTBF160 yr"))
    for name, clock, sweep, rate in SYNCHRONIZERS:
        figures = combine(fits, sweep)
        chain = timing[name]
        cells = []
        for core_period in CORE_PERIODS_NS.values():
            period = core_period if clock == "core" else HOST_PERIOD_NS
            resolution = resolution_time(period, figures["clock_to_q"] + chain["load_delay"], liberty["setup"],
                                         chain["delay"])
            value = years(mtbf_seconds(resolution, figures["tau"], figures["t0"], 1e9 / period, rate))
            cells.append((resolution, value))
        print("%-24s %-5s %-6s %10.3g %9.3f %12s %9.3f %12s" % (
            name, clock, sweep, rate, cells[0][0], format_years(cells[0][1]), cells[1][0], format_years(cells[1][1])))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Resolution constant, window and MTBF of the synchronizers")
    parser.add_argument("--build", default=str(ROOT / "build" / "sync_mtbf"))
    parser.add_argument("--config", default=str(ROOT / "flow" / "trx" / "config.mk"))
    parser.add_argument("--netlist", default=str(NETLIST), help="routed netlist of the top")
    parser.add_argument("--spef", help="its parasitics, by default beside it")
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--cell", default=FLOP)
    parser.add_argument("--span", type=float, nargs=2, default=list(SPAN), metavar=("FROM", "TO"),
                        help="decades of seconds from the balance point that the fit uses")
    parser.add_argument("--typical", action="store_true", help="also characterize the typical corner")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("THREADS", "4")))
    args = parser.parse_args(argv)
    if args.spef is None:
        args.spef = str(Path(args.netlist).with_suffix(".spef"))

    try:
        if not os.environ.get("PDK_ROOT"):
            raise Failure("PDK_ROOT is not set")
        if shutil.which("ngspice") is None:
            raise Failure("ngspice is not installed")
        jobs = max(1, min(args.jobs, 4))
        corners = flow_corners(args.config)
        slow = corners["slow"]
        liberty = liberty_figures(PLATFORM_LIB / ("sg13g2_stdcell_%s.lib" % slow["liberty"]))
        if abs(liberty["voltage"] - slow["voltage"]) > 1e-6 or abs(liberty["temperature"] - slow["temperature"]) > 1e-6:
            raise Failure("the Liberty's own corner differs from its name %s" % slow["liberty"])

        # Chains first, so that a netlist that can't be traced fails before the simulations
        timing = routed_chains(args, liberty)

        print("Slow corner %s: %.2f V, %d C, models %s; cell %s, slews %.2f ns, load %s"
              % (slow["liberty"], slow["voltage"], slow["temperature"], slow["models"], args.cell, SLEW_NS, LOAD_CELL))
        fits = characterize(args, slow, ["data_rise", "data_fall", "reset"], jobs)
        if args.typical:
            typical = corners["typ"]
            print("Typical corner %s: %.2f V, %d C, models %s"
                  % (typical["liberty"], typical["voltage"], typical["temperature"], typical["models"]))
            characterize(args, typical, ["data_rise", "data_fall"], jobs)
        report(fits, liberty, timing)
    except Failure as error:
        print("SYNC-MTBF FAIL %s" % error, file=sys.stderr)
        return 1
    print("SYNC-MTBF PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
