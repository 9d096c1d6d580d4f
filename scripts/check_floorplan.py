#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py    Placed design against floorplan and scan targets
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

LEVELS = {
    "trx": {"top_layer": "Metal5", "supply_layer": "TopMetal1", "utilization": 52.0, "keepout": None, "chains": 5,
            "aspect": None},
    "itacare": {"top_layer": "TopMetal1", "supply_layer": "TopMetal2", "utilization": None, "keepout": 400.0, "chains": 4,
                "aspect": 1.5},
}
UTILIZATION_TOLERANCE = 2.0
ROW_GRID_UM = 0.42
CHAIN_LIMIT = 1000

# Ports by pattern: the edge, and the third of that edge where they stand.
PINS = {
    "trx": [
        (["afe_*"], "west", "centre"),
        (["rx_bits*", "tx_bits*", "reg_*", "mbist_*", "scan_*", "test_mode"], "north", "east"),
        (["ted_*"], "east", "south"),
        (["clk_core", "rst_core_n", "cfg_customer"], "east", "centre"),
    ],
    "itacare": [
        (["afe_n*"], "west", None),
        (["afe_c*"], "east", None),
        (["phase_*", "clk_core"], "keep-out", None),
        (["host_*", "scan_*", "test_mode", "clk_host", "clk_scan", "rst_core_n", "rst_host_n"], "south", None),
    ],
}

# Macros by instance: the way their pins face, the core half they stand in,
# whether they are mirrored, or an exact orientation.
MACROS = {
    "trx": [
        {"name": "u_echo.*", "facing": "south", "half": "north"},
        {"name": "u_fbf.*", "facing": "north", "half": "south", "mirrored": True},
    ],
    "itacare": [
        {"name": "u_trx_n0", "orient": "N"},
        {"name": "u_trx_n1", "orient": "FS"},
        {"name": "u_trx_c0", "orient": "FN"},
        {"name": "u_trx_c1", "orient": "S"},
    ],
}

# Where an edge of an unrotated cell ends up for each orientation.
TURNS = {
    "N": {"south": "south", "north": "north", "west": "west", "east": "east"},
    "S": {"south": "north", "north": "south", "west": "east", "east": "west"},
    "FN": {"south": "south", "north": "north", "west": "east", "east": "west"},
    "FS": {"south": "north", "north": "south", "west": "west", "east": "east"},
    "W": {"south": "east", "north": "west", "west": "south", "east": "north"},
    "E": {"south": "west", "north": "east", "west": "north", "east": "south"},
    "FW": {"south": "west", "north": "east", "west": "south", "east": "north"},
    "FE": {"south": "east", "north": "west", "west": "north", "east": "south"},
}

# Tolerance in um for a pin on an edge and for touching the keep-out. A pin
# stands at the keep-out on its west edge, or on the north edge beside it.
EDGE_UM = 1.0
BESIDE_UM = 100.0


# -----------------------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------------------

def read_config(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*(?:#.*)?$", line)
        if match:
            values[match[1]] = match[2]
    for _ in range(5):
        values = {key: re.sub(r"\$\((\w+)\)", lambda m: values.get(m[1], m[0]), value) for key, value in values.items()}
    return values


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

def read_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        master = pin = site = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if master is None and words[0] == "SITE" and len(words) == 2:
                site = words[1]
            elif master is None and site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif words[0] == "MACRO" and len(words) == 2:
                master, site = masters.setdefault(words[1], {"class": "", "size": (0.0, 0.0), "pins": {}}), None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and pin is None:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = master["pins"].setdefault(words[1], {"direction": "INPUT", "use": "SIGNAL", "rects": []})
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append(tuple(float(word) for word in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in master["pins"]:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] in masters:
                master = None
    return masters, sites


def pin_edge(master):
    """The edge of the unrotated macro that its signal pins stand on."""
    width, height = master["size"]
    centres = [((r[0] + r[2]) / 2, (r[1] + r[3]) / 2) for pin in master["pins"].values()
               if pin["use"] == "SIGNAL" for r in pin["rects"]]
    if not centres:
        return None
    x = sum(c[0] for c in centres) / len(centres) / width
    y = sum(c[1] for c in centres) / len(centres) / height
    return min({"south": y, "north": 1 - y, "west": x, "east": 1 - x}.items(), key=lambda item: item[1])[0]


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

def sections(text):
    found = {}
    for match in re.finditer(r"^\s*(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^\s*END\s+\1", text, re.S | re.M):
        found[match[1]] = [part.strip() for part in re.split(r";\s*\n", match[2]) if part.strip().startswith("-")]
    return found


def tokens(statement):
    return re.findall(r"\(|\)|[^\s()]+", statement)


def points(words, start):
    """The ( x y ) points from words[start], with * for the previous value. Via names between them are passed over."""
    found, at, last = [], start, (0.0, 0.0)
    while at < len(words) and words[at] not in ("+", "NEW", ";"):
        if words[at] != "(":
            at += 1
            continue
        x = last[0] if words[at + 1] == "*" else float(words[at + 1])
        y = last[1] if words[at + 2] == "*" else float(words[at + 2])
        last = (x, y)
        found.append(last)
        at = words.index(")", at) + 1
    return found, at


def wires(words, special):
    """(layer, width, [points]) for each routed path, and (layer, rect) for each RECT."""
    paths, rects, at = [], [], 0
    while at < len(words):
        word = words[at]
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD") and at + 1 < len(words) and words[at + 1] in LAYERS:
            layer, at = words[at + 1], at + 2
            width = 0.0
            if special and at < len(words) and re.fullmatch(r"\d+", words[at]):
                width, at = float(words[at]), at + 1
            while at + 1 < len(words) and words[at] == "+" and words[at + 1] in ("SHAPE", "STYLE", "MASK"):
                at += 3
            found, at = points(words, at)
            paths.append((layer, width, found))
        elif word in ("RECT", "POLYGON") and at + 1 < len(words) and words[at + 1] in LAYERS:
            found, after = points(words, at + 2)
            xs, ys = [p[0] for p in found], [p[1] for p in found]
            rects.append((words[at + 1], (min(xs), min(ys), max(xs), max(ys))))
            at = after
        else:
            at += 1
    return paths, rects


def read_def(path):
    text = Path(path).read_text(errors="replace")
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    corners = [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S)[1])]
    design = {
        "scale": scale,
        "die": (min(c[0] for c in corners), min(c[1] for c in corners), max(c[0] for c in corners), max(c[1] for c in corners)),
        "rows": [],
        "components": {},
        "pins": {},
        "nets": {},
        "routed": False,
        "wires": [],
        "special": [],
    }
    for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?", text, re.M):
        site, x, y = row[1], float(row[2]), float(row[3])
        across, up = int(row[4] or 1), int(row[5] or 1)
        design["rows"].append((site, x, y, across, up, float(row[6] or 0), float(row[7] or 0)))
    parts = sections(text)
    for statement in parts.get("COMPONENTS", []):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        name, master = statement.split()[1:3]
        design["components"][name] = {"master": master, "at": (float(match[4]), float(match[5])) if match else None,
                                      "orient": match[6] if match else None}
    for statement in parts.get("PINS", []):
        name = statement.split()[1]
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)(?:\s+\S+\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        rect = None
        if layer and place:
            shape = [float(layer[i]) for i in range(2, 6)]
            rect = turned(shape, place[4], float(place[2]), float(place[3]))
        design["pins"][name] = {"use": use[1] if use else "SIGNAL", "layer": layer[1] if layer else None, "rect": rect}
    for statement in parts.get("NETS", []):
        head, _, rest = statement.partition("+")
        words = tokens(head)
        name, members = words[1], []
        for at in range(2, len(words) - 3):
            if words[at] == "(" and words[at + 3] == ")":
                members.append((words[at + 1], words[at + 2]))
        design["nets"][name] = members
        paths, rects = wires(tokens("+" + rest), special=False)
        if paths:
            design["routed"] = True
            design["wires"] += [(layer, name, found) for layer, _, found in paths]
    for statement in parts.get("SPECIALNETS", []):
        words = tokens(statement)
        paths, rects = wires(words, special=True)
        for layer, width, found in paths:
            for one, two in zip(found, found[1:]):
                half = width / 2
                rect = (min(one[0], two[0]) - (half if one[0] == two[0] else 0), min(one[1], two[1]) - (half if one[1] == two[1] else 0),
                        max(one[0], two[0]) + (half if one[0] == two[0] else 0), max(one[1], two[1]) + (half if one[1] == two[1] else 0))
                design["special"].append((layer, words[1], rect))
        design["special"] += [(layer, words[1], rect) for layer, rect in rects]
    return design


def turned(shape, orient, x, y):
    """A pin shape placed at (x, y) with the pin's orientation."""
    x0, y0, x1, y1 = shape
    corners = [(x0, y0), (x1, y1)]
    rule = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "W": lambda a, b: (-b, a), "E": lambda a, b: (b, -a),
            "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b), "FW": lambda a, b: (b, a), "FE": lambda a, b: (-b, -a)}[orient]
    moved = [rule(a, b) for a, b in corners]
    return (x + min(p[0] for p in moved), y + min(p[1] for p in moved), x + max(p[0] for p in moved), y + max(p[1] for p in moved))


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = False

    def result(self, name, faults, passed):
        if faults:
            self.failed = True
            print(f"FAIL  {name:<14}{faults[0]}")
            for fault in faults[1:8]:
                print(f"      {'':<14}{fault}")
            if len(faults) > 8:
                print(f"      {'':<14}and {len(faults) - 8} more")
        else:
            print(f"PASS  {name:<14}{passed}")

    def note(self, name, text):
        print(f"NOTE  {name:<14}{text}")


def number(config, key):
    try:
        return float(config[key])
    except (KeyError, ValueError):
        return None


def check_settings(report, level, config):
    target = LEVELS[level]
    faults = []
    if config.get("MAX_ROUTING_LAYER") != target["top_layer"]:
        faults.append(f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, the plan routes up to {target['top_layer']}")
    if config.get("MIN_ROUTING_LAYER") not in LAYERS[:2]:
        faults.append(f"MIN_ROUTING_LAYER is {config.get('MIN_ROUTING_LAYER')}, not Metal1 or Metal2")
    limit = number(config, "SCAN_CHAIN_LIMIT")
    if limit is None or limit > CHAIN_LIMIT:
        faults.append(f"SCAN_CHAIN_LIMIT is {config.get('SCAN_CHAIN_LIMIT')}, at most {CHAIN_LIMIT} registers a chain")
    if target["utilization"] is not None:
        setting = number(config, "TARGET_UTILIZATION") or number(config, "CORE_UTILIZATION")
        if setting is None or abs(setting - target["utilization"]) > UTILIZATION_TOLERANCE:
            faults.append(f"the utilization setting is {setting}, the plan's is {target['utilization']:g} +- {UTILIZATION_TOLERANCE:g}")
    report.result("settings", faults, f"routing up to {config.get('MAX_ROUTING_LAYER')}, chains of at most {config.get('SCAN_CHAIN_LIMIT')}")


def size_of(design, masters, name):
    component = design["components"][name]
    width, height = masters[component["master"]]["size"]
    return (height, width) if component["orient"] in ("E", "W", "FE", "FW") else (width, height)


def core_box(design, sites):
    """The rows' bounding box in um, which the core is taken to be."""
    scale, boxes = design["scale"], []
    for site, x, y, across, up, step_x, step_y in design["rows"]:
        width, height = (value * scale for value in sites.get(site, (0.0, 0.0)))
        right = x + (across - 1) * step_x + width if step_x else x + across * width
        top = y + (up - 1) * step_y + height if step_y else y + up * height
        boxes.append((x, y, right, top))
    if not boxes:
        return None
    return tuple(value / scale for value in (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)))


def check_utilization(report, level, design, masters, sites, config):
    target = LEVELS[level]["utilization"]
    if target is None:
        return
    core = core_box(design, sites)
    if core is None:
        return report.result("utilization", ["the DEF has no rows, so the core is unknown"], "")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macros += area
        elif master["class"] != "CORE SPACER":
            cells += area
    growth, stage = 1.0, "routed"
    if not design["routed"]:
        growth, stage = number(config, "PLACED_AREA_GROWTH"), "placed, grown to routing by PLACED_AREA_GROWTH"
        if growth is None:
            return report.result("utilization", ["the DEF is not routed and config.mk sets no PLACED_AREA_GROWTH to project it"], "")
    # Utilization counts standard cells other than fill and decap (class CORE
    # SPACER), taps included, with the macros, over the core. A placed layout
    # already holds its scan, placement and spare cells, so it is grown only
    # by PLACED_AREA_GROWTH, the floorplan's growth from placement to routing.
    value = 100.0 * (cells * growth + macros) / core_area
    text = f"{value:.1f}% ({stage} from {100.0 * (cells + macros) / core_area:.1f}%: cells {cells:.0f} um2, macros {macros:.0f} um2, core {core_area:.0f} um2)"
    faults = [] if abs(value - target) <= UTILIZATION_TOLERANCE else [f"{text}, the plan's target is {target:g} +- {UTILIZATION_TOLERANCE:g}"]
    report.result("utilization", faults, text)


def note_region_utilization(report, level, path, design, masters, sites):
    """Utilization of the top's row groups, fill and decap left out."""
    if LEVELS[level]["utilization"] is not None:
        return
    text, scale = Path(path).read_text(errors="replace"), design["scale"]
    groups = {}
    for row in re.finditer(r"^\s*ROW\s+(\S+?)(?:_\d+)*\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?", text, re.M):
        width, height = sites.get(row[2], (0.0, 0.0))
        x, y, across, up = float(row[3]) / scale, float(row[4]) / scale, int(row[5] or 1), int(row[6] or 1)
        groups.setdefault(row[1], []).append((x, y, x + across * width, y + up * height))
    for name, rows in sorted(groups.items()):
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in rows)
        cells = 0.0
        for component in design["components"].values():
            master = masters[component["master"]]
            if component["at"] is None or master["class"].startswith("BLOCK") or master["class"] == "CORE SPACER":
                continue
            x, y = (value / scale for value in component["at"])
            if any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in rows):
                cells += master["size"][0] * master["size"][1]
        if area > 0:
            report.note("utilization", f"{name}: {100.0 * cells / area:.1f}% ({cells:.0f} um2 of cells in {area:.0f} um2 of rows)")


def check_outline(report, level, design):
    """The die's height against its width over the planned aspect, to within one row grid step."""
    aspect = LEVELS[level]["aspect"]
    if aspect is None:
        return
    scale = design["scale"]
    width = (design["die"][2] - design["die"][0]) / scale
    height = (design["die"][3] - design["die"][1]) / scale
    wanted = width / aspect
    text = f"{width:.2f} x {height:.2f} um, {width / height:.4f}:1"
    faults = [] if abs(height - wanted) <= ROW_GRID_UM + 1e-6 else \
        [f"{text}: the height is {height - wanted:+.2f} um from {wanted:.2f} um, the plan's aspect of {aspect:g}:1 allows {ROW_GRID_UM} um"]
    report.result("outline", faults, f"{text}, within {ROW_GRID_UM} um of {aspect:g}:1")


def check_pins(report, level, design):
    scale = design["scale"]
    x0, y0, x1, y1 = (value / scale for value in design["die"])
    keepout = LEVELS[level]["keepout"]
    faults, placed = [], 0
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        rule = next((rule for rule in PINS[level] if any(fnmatch.fnmatchcase(name, pattern) for pattern in rule[0])), None)
        if rule is None:
            faults.append(f"{name} has no planned edge")
            continue
        if pin["rect"] is None:
            faults.append(f"{name} is not placed")
            continue
        left, bottom, right, top = (value / scale for value in pin["rect"])
        centre = ((left + right) / 2, (bottom + top) / 2)
        edges = {"west": left - x0, "east": x1 - right, "south": bottom - y0, "north": y1 - top}
        edge = min(edges, key=edges.get) if min(edges.values()) <= EDGE_UM else "inside"
        if keepout and abs(centre[0] - (x1 - keepout)) <= EDGE_UM + (right - left) / 2 and centre[1] >= y1 - keepout:
            edge = "keep-out"
        elif keepout and edge == "north" and x1 - keepout - BESIDE_UM <= centre[0] <= x1 - keepout:
            edge = "keep-out"
        _, wanted, third = rule
        if edge != wanted:
            faults.append(f"{name} is on the {edge} edge at ({centre[0]:.1f}, {centre[1]:.1f}), the plan puts it on the {wanted} edge")
            continue
        if third:
            low, high = (y0, y1) if wanted in ("west", "east") else (x0, x1)
            share = ((centre[1] if wanted in ("west", "east") else centre[0]) - low) / (high - low)
            ends = ("south", "north") if wanted in ("west", "east") else ("west", "east")
            found = ends[0] if share < 1 / 3 else ends[1] if share > 2 / 3 else "centre"
            if found != third:
                faults.append(f"{name} is in the {found} third of the {wanted} edge, the plan puts it in the {third} third")
                continue
        placed += 1
    report.result("pins", faults, f"{placed} pins on their planned edges")


def check_macros(report, level, design, masters, sites):
    scale = design["scale"]
    core = core_box(design, sites) or tuple(value / scale for value in design["die"])
    middle = (core[1] + core[3]) / 2
    faults, seen = [], 0
    for rule in MACROS[level]:
        found = [name for name, component in design["components"].items()
                 if fnmatch.fnmatchcase(name.replace("\\", ""), rule["name"]) and masters[component["master"]]["class"].startswith("BLOCK")]
        if not found:
            faults.append(f"no macro matches {rule['name']}")
        for name in found:
            component = design["components"][name]
            orient, shown = component["orient"], name.replace("\\", "")
            seen += 1
            if "orient" in rule and orient != rule["orient"]:
                faults.append(f"{shown} is placed {orient}, the plan's orientation is {rule['orient']}")
            if "facing" in rule:
                edge = pin_edge(masters[component["master"]])
                facing = TURNS[orient][edge] if edge and orient in TURNS else None
                if facing != rule["facing"]:
                    faults.append(f"{shown} is placed {orient} with its pins facing {facing}, the plan has them facing {rule['facing']}")
                if rule.get("mirrored") and not orient.startswith("F"):
                    faults.append(f"{shown} is placed {orient}, the plan has it mirrored")
            if "half" in rule:
                width, height = size_of(design, masters, name)
                centre = component["at"][1] / scale + height / 2
                half = "north" if centre > middle else "south"
                if half != rule["half"]:
                    faults.append(f"{shown} stands in the {half} half of the core, the plan has it along the {rule['half']} edge")
    report.result("macros", faults, f"{seen} macros placed and turned as planned")


def layer_above(layer, top):
    return layer in LAYERS and LAYERS.index(layer) > LAYERS.index(top)


def check_layers(report, level, design):
    target = LEVELS[level]
    faults = set()
    for layer, net, _ in design["wires"]:
        if layer_above(layer, target["top_layer"]):
            faults.add(f"signal net {net} routes on {layer}, above {target['top_layer']}")
    for name, pin in design["pins"].items():
        top = target["supply_layer"] if pin["use"] in ("POWER", "GROUND") else target["top_layer"]
        if pin["layer"] and layer_above(pin["layer"], top):
            faults.add(f"pin {name} is on {pin['layer']}, above {top}")
    for layer, net, _ in design["special"]:
        if layer_above(layer, target["supply_layer"]):
            faults.add(f"supply net {net} has a strap on {layer}, above {target['supply_layer']}")
    state = "routed" if design["routed"] else "not routed yet, so pins and straps only"
    report.result("layers", sorted(faults), f"signals up to {target['top_layer']}, supply up to {target['supply_layer']} ({state})")


def check_keepout(report, level, design, masters):
    side = LEVELS[level]["keepout"]
    if side is None:
        return
    scale = design["scale"]
    x1, y1 = design["die"][2] / scale, design["die"][3] / scale
    area = (x1 - side + EDGE_UM, y1 - side + EDGE_UM, x1, y1)

    def inside(box):
        return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]

    faults = []
    for name, component in design["components"].items():
        if component["at"]:
            width, height = size_of(design, masters, name)
            x, y = component["at"][0] / scale, component["at"][1] / scale
            if inside((x, y, x + width, y + height)):
                faults.append(f"cell {name.replace(chr(92), '')} ({component['master']}) lies in the keep-out")
    for layer, net, found in design["wires"]:
        for one, two in zip(found, found[1:] or found):
            box = (min(one[0], two[0]) / scale, min(one[1], two[1]) / scale, max(one[0], two[0]) / scale, max(one[1], two[1]) / scale)
            if inside(box):
                faults.append(f"signal net {net} has a wire on {layer} in the keep-out")
                break
    for layer, net, rect in design["special"]:
        if inside(tuple(value / scale for value in rect)):
            faults.append(f"supply net {net} has a strap on {layer} in the keep-out")
    for name, pin in design["pins"].items():
        if pin["rect"] and inside(tuple(value / scale for value in pin["rect"])):
            faults.append(f"pin {name} lies in the keep-out")
    report.result("keep-out", sorted(set(faults)), f"{side:g} x {side:g} um at the northeast corner is clear")


def check_chains(report, level, design, masters):
    components, nets = design["components"], design["nets"]
    net_of = {}
    for net, members in nets.items():
        for member in members:
            net_of[member] = net

    def kind(name):
        master = components[name]["master"]
        if master.startswith("sg13g2_sdf"):
            return "scan"
        if re.match(r"sg13g2_df", master):
            return "register"
        if re.match(r"sg13g2_dl[hl]", master):
            return "latch"
        signals = [pin for pin in masters[master]["pins"].values() if pin["use"] not in ("POWER", "GROUND")]
        if len(signals) == 2 and sorted(pin["direction"] for pin in signals) == ["INPUT", "OUTPUT"]:
            return "buffer"
        return "logic"

    def outputs(name):
        master = masters[components[name]["master"]]
        return [net_of[(name, pin)] for pin, view in master["pins"].items()
                if view["direction"] == "OUTPUT" and view["use"] not in ("POWER", "GROUND") and (name, pin) in net_of]

    def follow(start):
        """The scan registers, and the scan outputs, that the nets reach through buffers and latches."""
        found, ends, waiting, seen = [], [], list(start), set()
        while waiting:
            current = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in nets.get(current, []):
                if instance == "PIN":
                    ends += [pin] if fnmatch.fnmatchcase(pin, "scan_out*") else []
                    continue
                what = kind(instance)
                if what == "scan" and pin == "SCD":
                    found.append(instance)
                elif what == "buffer" and masters[components[instance]["master"]]["pins"][pin]["direction"] == "INPUT" \
                        or what == "latch" and pin == "D":
                    waiting += outputs(instance)
        return found, ends

    scan = [name for name in components if kind(name) == "scan"]
    plain = [name for name in components if kind(name) == "register"]
    starts = sorted((pin for pin in design["pins"] if fnmatch.fnmatchcase(pin, "scan_in*")), key=lambda p: [int(n) for n in re.findall(r"\d+", p)])
    chains, faults, chained = [], [], set()
    for port in starts:
        registers, start = [], [net_of[("PIN", port)]] if ("PIN", port) in net_of else []
        while start:
            following, ends = follow(start)
            following = [name for name in following if name not in chained]
            if len(following) > 1:
                faults.append(f"the chain from {port} branches to {len(following)} scan inputs after {len(registers)} registers")
                break
            if not following:
                if registers and not ends:
                    faults.append(f"the chain from {port} stops after {len(registers)} registers without reaching a scan output")
                break
            registers.append(following[0])
            chained.add(following[0])
            start = outputs(following[0])
        if registers:
            chains.append((port, len(registers)))
    if not chains:
        return report.result("scan chains", [f"no chain is stitched ({len(scan)} scan registers, {len(plain)} other registers)"], "")
    if len(chains) != LEVELS[level]["chains"]:
        faults.append(f"{len(chains)} chains, the plan has {LEVELS[level]['chains']}")
    faults += [f"the chain from {port} holds {length} registers, over {CHAIN_LIMIT}" for port, length in chains if length > CHAIN_LIMIT]
    lengths = ", ".join(str(length) for _, length in chains)
    report.result("scan chains", faults, f"{len(chains)} chains of {lengths} registers")
    if len(scan) + len(plain) > len(chained):
        report.note("scan chains", f"{len(scan) - len(chained)} scan registers and {len(plain)} other registers are on no chain")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold a placed level and its flow settings to the floorplan and scan targets.")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--config", required=True, help="the level's flow config.mk")
    parser.add_argument("--def", dest="def_file", help="the placed or routed DEF; without it only the settings are checked")
    parser.add_argument("--lef", action="append", default=[], help="a further LEF, such as a partition's abstract")
    args = parser.parse_args()

    report = Report()
    try:
        config = read_config(args.config)
    except OSError as error:
        print(f"FAIL  settings      {error}")
        return 1
    check_settings(report, args.level, config)
    if not args.def_file:
        print(f"NOTE  layout        no DEF given, so only the settings of {args.level} were checked")
        return int(report.failed)

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef"
    srams = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    lefs = [platform / "sg13g2_tech.lef", platform / "sg13g2_stdcell.lef", *sorted(srams.glob("RM_IHPSG13_2P_*.lef")), *args.lef]
    try:
        masters, sites = read_lefs(lefs)
        design = read_def(args.def_file)
    except (OSError, TypeError, ValueError) as error:
        print(f"FAIL  layout        could not read the layout: {error}")
        return 1
    missing = sorted({component["master"] for component in design["components"].values()} - masters.keys())
    if missing:
        print(f"FAIL  layout        no LEF for {', '.join(missing[:5])}")
        return 1

    check_outline(report, args.level, design)
    check_utilization(report, args.level, design, masters, sites, config)
    note_region_utilization(report, args.level, args.def_file, design, masters, sites)
    check_pins(report, args.level, design)
    check_macros(report, args.level, design, masters, sites)
    check_layers(report, args.level, design)
    check_keepout(report, args.level, design, masters)
    check_chains(report, args.level, design, masters)
    return int(report.failed)


if __name__ == "__main__":
    sys.exit(main())
