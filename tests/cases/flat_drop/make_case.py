# -----------------------------------------------------------------------------
# make_case.py    Writes the flat IR-drop check's small two-level grid
# -----------------------------------------------------------------------------
from pathlib import Path

out = Path(__file__).resolve().parent

ROW = 3780
SITE = 480

VIAS = {
    "via1_2_4000_440_1_10_410_410": "+ VIARULE via1Array + CUTSIZE 190 190 + LAYERS Metal1 Via1 Metal2 "
                                    "+ CUTSPACING 220 220 + ENCLOSURE 50 125 5 50 + ROWCOL 1 10",
    "via2_3_4000_440_1_10_410_410": "+ VIARULE via2Array + CUTSIZE 190 190 + LAYERS Metal2 Via2 Metal3 "
                                    "+ CUTSPACING 220 220 + ENCLOSURE 5 50 50 5 + ROWCOL 1 10",
    "via3_4_4000_440_1_10_410_410": "+ VIARULE via3Array + CUTSIZE 190 190 + LAYERS Metal3 Via3 Metal4 "
                                    "+ CUTSPACING 220 220 + ENCLOSURE 50 5 5 50 + ROWCOL 1 10",
    "via4_5_4000_440_1_10_410_410": "+ VIARULE via4Array + CUTSIZE 190 190 + LAYERS Metal4 Via4 Metal5 "
                                    "+ CUTSPACING 220 220 + ENCLOSURE 5 50 50 5 + ROWCOL 1 10",
    "via5_6_4000_440_1_4_840_840": "+ VIARULE viagen56 + CUTSIZE 420 420 + LAYERS Metal5 TopVia1 TopMetal1 "
                                   "+ CUTSPACING 420 420 + ENCLOSURE 100 100 530 420 + ROWCOL 1 4",
    "via6_7_4000_5000_2_2_1960_1960": "+ VIARULE viagen67 + CUTSIZE 900 900 + LAYERS TopMetal1 TopVia2 TopMetal2 "
                                      "+ CUTSPACING 1060 1060 + ENCLOSURE 570 500 500 1070 + ROWCOL 2 2",
    "via6_7_4000_7000_3_2_1960_1960": "+ VIARULE viagen67 + CUTSIZE 900 900 + LAYERS TopMetal1 TopVia2 TopMetal2 "
                                      "+ CUTSPACING 1060 1060 + ENCLOSURE 570 500 500 1090 + ROWCOL 3 2",
}
STACK = list(VIAS)[:5]
LANE_VIA = "via6_7_4000_5000_2_2_1960_1960"
EDGE_VIA = "via6_7_4000_7000_3_2_1960_1960"
USES = {"VDD": "POWER", "VSS": "GROUND"}

# -----------------------------------------------------------------------------
# Wiring
# -----------------------------------------------------------------------------

def path(layer, width, shape, start, end):
    return f"{layer} {width} + SHAPE {shape} ( {start[0]} {start[1]} ) ( {end[0]} {end[1]} )"


def via(layer, point, name):
    return f"{layer} 0 + SHAPE STRIPE ( {point[0]} {point[1]} ) {name}"


def stack(point):
    layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
    return [via(layer, point, name) for layer, name in zip(layers, STACK)]

# -----------------------------------------------------------------------------
# Partition: eight rows, two TopMetal1 straps a net, stacks at the rails
# -----------------------------------------------------------------------------

PART_WIDTH = 60000
PART_HEIGHT = 8 * ROW
PART_RAILS = {"VSS": [row * ROW for row in range(0, 9, 2)], "VDD": [row * ROW for row in range(1, 9, 2)]}
PART_STRAPS = {"VDD": [10000, 40000], "VSS": [20000, 50000]}


def partition():
    cells = []
    for row in range(8):
        for column, x in enumerate((4800, 29760)):
            name = "u_logic.bus\\[3\\]" if (row, column) == (3, 1) else f"u_logic.cell_{row}_{column}"
            cells.append((name, "sg13g2_inv_1", x, row * ROW, "N" if row % 2 == 0 else "FS"))
    rows = [f"ROW core_row_{row} CoreSite 0 {row * ROW} {'N' if row % 2 == 0 else 'FS'} DO 125 BY 1 STEP {SITE} 0 ;"
            for row in range(8)]
    nets = {}
    for net in USES:
        wires = [path("Metal1", 440, "FOLLOWPIN", (0, y), (PART_WIDTH, y)) for y in PART_RAILS[net]]
        wires += [path("TopMetal1", 4000, "STRIPE", (x, 0), (x, PART_HEIGHT)) for x in PART_STRAPS[net]]
        for x in PART_STRAPS[net]:
            for y in PART_RAILS[net]:
                wires += stack((x, y))
        nets[net] = wires
    pins = {net: ("TopMetal1", (-2000, -PART_HEIGHT // 2, 2000, PART_HEIGHT // 2),
                  [(x, PART_HEIGHT // 2) for x in PART_STRAPS[net]]) for net in USES}
    return cells, rows, nets, pins

# -----------------------------------------------------------------------------
# Top: four partitions, a channel of two rows, lanes and edge rails
# -----------------------------------------------------------------------------

DIE = (200000, 120000)
PARTITIONS = [("u_trx_n0", 20000, 70000, "N"), ("u_trx_n1", 20000, 20000, "FS"),
              ("u_trx_c0", 120000, 70000, "FN"), ("u_trx_c1", 120000, 20000, "S")]
TOP_STRAPS = {"VDD": [10000, 100000, 190000], "VSS": [16000, 106000, 196000]}
TOP_RAILS = {"VSS": [15 * ROW, 17 * ROW], "VDD": [16 * ROW]}
EDGES = {"VDD": [3500, 116500], "VSS": [11000, 109000]}
TAPS = (40000, 100000, 160000)


def strap_in_top(x, left, orient):
    return left + (PART_WIDTH - x if orient in ("FN", "S") else x)


def top():
    cells = [("u_top.cell_0", "sg13g2_inv_1", 40320, 15 * ROW, "N"),
             ("u_top.cell_1", "sg13g2_inv_1", 90240, 15 * ROW, "N"),
             ("u_top.cell_2", "sg13g2_inv_1", 130080, 16 * ROW, "FS"),
             ("u_top.cell_3", "sg13g2_inv_1", 150240, 16 * ROW, "FS")]
    cells += [(name, "trx", x, y, orient) for name, x, y, orient in PARTITIONS]
    rows = [f"ROW channel_row_0 CoreSite 20160 {15 * ROW} N DO 332 BY 1 STEP {SITE} 0 ;",
            f"ROW channel_row_1 CoreSite 20160 {16 * ROW} FS DO 332 BY 1 STEP {SITE} 0 ;"]
    nets = {}
    for net in USES:
        wires = [path("TopMetal2", 7000, "STRIPE", (0, y), (DIE[0], y)) for y in EDGES[net]]
        wires += [path("TopMetal1", 4000, "STRIPE", (x, 0), (x, DIE[1])) for x in TOP_STRAPS[net]]
        wires += [path("Metal1", 440, "FOLLOWPIN", (20160, y), (179520, y)) for y in TOP_RAILS[net]]
        wires += [line for y in TOP_RAILS[net] for line in stack((TOP_STRAPS[net][1], y))]
        wires += [via("TopMetal1", (x, y), EDGE_VIA) for x in TOP_STRAPS[net] for y in EDGES[net]]
        for bottom in (20000, 70000):
            lane = bottom + (10000 if net == "VDD" else 20000)
            wires.append(path("TopMetal2", 5000, "STRIPE", (0, lane), (DIE[0], lane)))
            straps = list(TOP_STRAPS[net])
            straps += [strap_in_top(x, left, orient) for _, left, y, orient in PARTITIONS if y == bottom
                       for x in PART_STRAPS[net]]
            wires += [via("TopMetal1", (x, lane), LANE_VIA) for x in sorted(straps)]
        nets[net] = wires
    pins = {net: ("TopMetal2", (-10000, -3500, 10000, 3500), [(x, y) for y in EDGES[net] for x in TAPS])
            for net in USES}
    return cells, rows, nets, pins

# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

def write(name, title, design, die, vias, content):
    cells, rows, nets, pins = content
    lines = ["# " + "-" * 77, f"# {name}    {title}", "# " + "-" * 77,
             "# Generated by make_case.py beside this file.", "",
             "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;", *rows,
             f"VIAS {len(vias)} ;", *[f"    - {via_name} {VIAS[via_name]} ;" for via_name in vias], "END VIAS",
             f"COMPONENTS {len(cells)} ;"]
    lines += [f"    - {cell} {master} + FIXED ( {x} {y} ) {orient} ;" for cell, master, x, y, orient in cells]
    lines += ["END COMPONENTS", f"PINS {len(pins)} ;"]
    for net, (layer, box, places) in pins.items():
        lines.append(f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {USES[net]}")
        for index, (x, y) in enumerate(places):
            end = " ;" if index == len(places) - 1 else ""
            lines += ["      + PORT", f"        + LAYER {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )",
                      f"        + FIXED ( {x} {y} ) N{end}"]
    lines += ["END PINS", f"SPECIALNETS {len(nets)} ;"]
    for net, wires in nets.items():
        lines.append(f"    - {net} ( PIN {net} ) ( * {net} ) + USE {USES[net]}")
        for index, wire in enumerate(wires):
            end = " ;" if index == len(wires) - 1 else ""
            lines.append(("      + ROUTED " if index == 0 else "      NEW ") + wire + end)
    lines += ["END SPECIALNETS", "END DESIGN", ""]
    (out / name).write_text("\n".join(lines))


write("trx.def", "Partition with rails, straps and sixteen cells", "trx", (PART_WIDTH, PART_HEIGHT),
      STACK, partition())
write("itacare.def", "Top with four partitions and six taps a rail", "itacare", DIE, list(VIAS), top())
