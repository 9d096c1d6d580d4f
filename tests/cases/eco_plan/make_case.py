# -----------------------------------------------------------------------------
# make_case.py    Writes the spare mapping's routed test tops
# -----------------------------------------------------------------------------
from pathlib import Path

UM = 1000
out = Path(__file__).resolve().parent

FLOP = "sg13g2_sdfrbpq_1"
KINDS = ("inv_4", "nand2_2", "o21ai_1", "buf_4")
INPUTS = {"inv_4": ("A",), "nand2_2": ("A", "B"), "o21ai_1": ("A1", "A2", "B1"), "buf_4": ("A",)}

# -----------------------------------------------------------------------------
# Released logic
# -----------------------------------------------------------------------------

def released(variant):
    cells = []
    nets = {}
    ports = [("core_clk", 0, 150), ("rst_n", 0, 20), ("scan_en", 0, 90), ("scan_in", 0, 100), ("scan_out", 400, 100)]

    def cell(name, master, x, y):
        cells.append((name, master, x, y))

    def connect(net, inst, pin):
        nets.setdefault(net, []).append((inst, pin))

    # Frame unit: eight registers on one full leaf, reset and scan enable
    chain = ["u_fr.bit_reg[0]", "u_fr.bit_reg[1]", "u_fr.bit_reg[2]", "u_fr.sync_reg",
             "u_fr.bit_reg[3]", "u_fr.bit_reg[4]", "u_fr.bit_reg[5]", "u_fr.bit_reg[6]"]
    for index, name in enumerate(chain):
        cell(name, FLOP, 40 + 20 * index, 100)
        connect("clknet_leaf_0_core_clk", name, "CLK")
        connect("rst_core_n_0", name, "RESET_B")
        connect("scan_en_0", name, "SCE")
        if name != "u_fr.sync_reg":
            connect("u_fr.disabled", name, "D")
    cell("u_fr.en_reg", FLOP, 100, 150)
    cell("u_fr.status_reg", FLOP, 120, 150)
    for name in ("u_fr.en_reg", "u_fr.status_reg"):
        connect("clknet_leaf_1_core_clk", name, "CLK")
        connect("rst_core_n_1", name, "RESET_B")
        connect("scan_en_1", name, "SCE")
    cell("u_fr._20_", "sg13g2_nand2_1", 90, 110)
    cell("u_fr._21_", "sg13g2_nand2_1", 115, 160)
    cell("u_fr._22_", "sg13g2_inv_1", 105, 145)
    cell("u_fr._23_", "sg13g2_inv_1", 125, 165)
    connect("u_fr.in_sync_d", "u_fr._20_", "Y")
    connect("u_fr.in_sync_d", "u_fr.sync_reg", "D")
    connect("u_fr.status_d", "u_fr._21_", "Y")
    connect("u_fr.status_d", "u_fr.status_reg", "D")
    connect("u_fr.enabled", "u_fr._22_", "A")
    connect("u_fr.disabled", "u_fr._22_", "Y")
    connect("u_fr.read_n", "u_fr._23_", "Y")
    connect("u_fr.read_n", "u_fr._21_", "A")

    # Gated clock
    cell("u_cg.u_cell", "sg13g2_lgcp_1", 60, 190)
    cell("clkbuf_leaf_3_gclk", "sg13g2_buf_8", 60, 200)
    cell("u_gated.hold_reg", FLOP, 70, 210)
    connect("clknet_leaf_1_core_clk", "u_cg.u_cell", "CLK")
    connect("u_fr.enabled", "u_cg.u_cell", "GATE")
    connect("gclk", "u_cg.u_cell", "GCLK")
    connect("gclk", "clkbuf_leaf_3_gclk", "A")
    connect("clknet_leaf_3_gclk", "clkbuf_leaf_3_gclk", "X")
    connect("clknet_leaf_3_gclk", "u_gated.hold_reg", "CLK")
    connect("rst_core_n_1", "u_gated.hold_reg", "RESET_B")
    connect("scan_en_1", "u_gated.hold_reg", "SCE")

    # Transmit unit in the east
    cell("u_tx.ready_reg", FLOP, 205, 100)
    cell("u_tx.hold_reg", FLOP, 215, 100)
    cell("u_tx._5_", "sg13g2_nand2_1", 250, 110)
    for name in ("u_tx.ready_reg", "u_tx.hold_reg"):
        connect("clknet_leaf_2_core_clk", name, "CLK")
        connect("rst_core_n_2", name, "RESET_B")
        connect("scan_en_2", name, "SCE")
    connect("u_tx.hold_d", "u_tx._5_", "Y")
    connect("u_tx.hold_d", "u_tx.hold_reg", "D")

    # A register far off in the northeast, with no connection
    cell("u_far.flag_reg", FLOP, 560, 380)

    # Scan chain in one order through every register
    order = chain + ["u_fr.en_reg", "u_fr.status_reg", "u_gated.hold_reg", "u_tx.ready_reg", "u_tx.hold_reg"]
    outputs = {"u_fr.sync_reg": "u_fr.in_sync", "u_fr.en_reg": "u_fr.enabled", "u_fr.status_reg": "u_fr.status",
               "u_gated.hold_reg": "u_gated.hold", "u_tx.ready_reg": "u_tx.ready", "u_tx.hold_reg": "u_tx.hold"}
    connect("scan_in", "PIN", "scan_in")
    connect("scan_in", order[0], "SCD")
    for index, name in enumerate(order):
        q = outputs.get(name, name.replace("_reg", ""))
        connect(q, name, "Q")
        if index + 1 < len(order):
            connect(q, order[index + 1], "SCD")
        else:
            connect(q, "PIN", "scan_out")

    # Clock tree from the port
    cell("clkbuf_0_core_clk", "sg13g2_buf_8", 200, 150)
    connect("core_clk", "PIN", "core_clk")
    connect("core_clk", "clkbuf_0_core_clk", "A")
    connect("clknet_0_core_clk", "clkbuf_0_core_clk", "X")
    for leaf, (x, y) in enumerate([(100, 92), (140, 140), (320, 140)]):
        name = f"clkbuf_leaf_{leaf}_core_clk"
        cell(name, "sg13g2_buf_8", x, y)
        connect("clknet_0_core_clk", name, "A")
        connect(f"clknet_leaf_{leaf}_core_clk", name, "X")

    # Reset synchronizer and its buffered copies
    cell("u_rst.sync_reg", "sg13g2_dfrbpq_1", 20, 20)
    connect("rst_n", "PIN", "rst_n")
    connect("rst_n", "u_rst.sync_reg", "RESET_B")
    connect("rst_core_n", "u_rst.sync_reg", "Q")
    for copy, (x, y) in enumerate([(100, 80), (110, 170), (300, 120)]):
        cell(f"rstbuf_{copy}", "sg13g2_buf_4", x, y)
        connect("rst_core_n", f"rstbuf_{copy}", "A")
        connect(f"rst_core_n_{copy}", f"rstbuf_{copy}", "X")

    # Scan enable copies
    connect("scan_en", "PIN", "scan_en")
    for copy, (x, y) in enumerate([(100, 88), (130, 175), (300, 110)]):
        cell(f"sebuf_{copy}", "sg13g2_buf_4", x, y)
        connect("scan_en", f"sebuf_{copy}", "A")
        connect(f"scan_en_{copy}", f"sebuf_{copy}", "X")

    # Variants
    if variant == "host_reset":
        # a register of the frame unit on the host reset, nearer the spare
        # flop than the core reset copy that has fanout to spare
        ports.append(("host_rst_n", 0, 40))
        cell("u_rst.host_sync_reg", "sg13g2_dfrbpq_1", 20, 40)
        cell("rsthostbuf_0", "sg13g2_buf_4", 106, 116)
        cell("u_fr.host_reg", FLOP, 108, 118)
        connect("host_rst_n", "PIN", "host_rst_n")
        connect("host_rst_n", "u_rst.host_sync_reg", "RESET_B")
        connect("rst_host_n", "u_rst.host_sync_reg", "Q")
        connect("rst_host_n", "rsthostbuf_0", "A")
        connect("rst_host_n_0", "rsthostbuf_0", "X")
        connect("rst_host_n_0", "u_fr.host_reg", "RESET_B")
    if variant == "leaves_full":
        # every leaf of the core clock at the fanout limit
        for index in range(5):
            name = f"u_fr.pad_reg[{index}]"
            cell(name, FLOP, 150 + 5 * index, 135)
            connect("clknet_leaf_1_core_clk", name, "CLK")
        for index in range(6):
            name = f"u_tx.pad_reg[{index}]"
            cell(name, FLOP, 320 + 5 * index, 135)
            connect("clknet_leaf_2_core_clk", name, "CLK")

    if variant == "resets_full":
        # every copy of the core reset at the fanout limit
        for index in range(5):
            name = f"u_fr.pad_reg[{index}]"
            cell(name, FLOP, 150 + 5 * index, 135)
            connect("rst_core_n_1", name, "RESET_B")
        for index in range(6):
            name = f"u_tx.pad_reg[{index}]"
            cell(name, FLOP, 320 + 5 * index, 135)
            connect("rst_core_n_2", name, "RESET_B")
    if variant == "enables_full":
        # every scan enable copy at the fanout limit
        for index in range(5):
            name = f"u_fr.pad_reg[{index}]"
            cell(name, FLOP, 150 + 5 * index, 135)
            connect("scan_en_1", name, "SCE")
        for index in range(6):
            name = f"u_tx.pad_reg[{index}]"
            cell(name, FLOP, 320 + 5 * index, 135)
            connect("scan_en_2", name, "SCE")

    return cells, nets, ports

# -----------------------------------------------------------------------------
# Spare groups
# -----------------------------------------------------------------------------

def spares():
    cells = []
    nets = {}
    groups = {
        "west_0": {"inv_4": (106, 122), "nand2_2": (110, 122), "o21ai_1": (114, 122), "buf_4": (118, 122),
                   "flop": (104, 112)},
        "west_1": {"inv_4": (56, 62), "nand2_2": (60, 62), "o21ai_1": (64, 62), "buf_4": (68, 62),
                   "flop": (60, 56)},
        "west_2": {"inv_4": (199, 101), "nand2_2": (195, 104), "o21ai_1": (195, 96), "buf_4": (190, 104),
                   "flop": (190, 96)},
        "east_0": {"inv_4": (226, 104), "nand2_2": (222, 100), "o21ai_1": (230, 100), "buf_4": (230, 108),
                   "flop": (226, 96)},
        "east_1": {"inv_4": (330, 250), "nand2_2": (334, 250), "o21ai_1": (338, 250), "buf_4": (342, 250),
                   "flop": (330, 244)},
    }
    for group, places in groups.items():
        for kind in KINDS:
            name = f"spare_{group}_{kind}"
            x, y = places[kind]
            cells.append((name, f"sg13g2_{kind}", x, y))
            cells.append((f"{name}_tie", "sg13g2_tielo", x - 2, y))
            nets[f"{name}_tie_net"] = [(f"{name}_tie", "L_LO")] + [(name, pin) for pin in INPUTS[kind]]
        flop = f"spare_{group}_flop"
        x, y = places["flop"]
        cells.append((flop, FLOP, x, y))
        cells.append((f"{flop}_high_tie", "sg13g2_tiehi", x - 4, y))
        cells.append((f"{flop}_low_tie", "sg13g2_tielo", x - 2, y))
        nets[f"{flop}_high_tie_net"] = [(f"{flop}_high_tie", "L_HI"), (flop, "RESET_B")]
        nets[f"{flop}_low_tie_net"] = [(f"{flop}_low_tie", "L_LO")] + [(flop, pin) for pin in ("CLK", "D", "SCD", "SCE")]

    # A spare that an earlier change took: its input is on a logic net
    cells.append(("spare_east_2_inv_4", "sg13g2_inv_4", 212, 102))
    nets["u_tx.ready"] = [("spare_east_2_inv_4", "A")]
    return cells, nets

# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write(name, title, variant):
    cells, nets, ports = released(variant)
    spare_cells, spare_nets = spares()
    cells += spare_cells
    for net, pins in spare_nets.items():
        nets.setdefault(net, []).extend(pins)
    lines = [
        "# " + "-" * 77,
        f"# {name}    {title}",
        "# " + "-" * 77,
        "# Generated by make_case.py beside this file.",
        "",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN itacare ;",
        f"UNITS DISTANCE MICRONS {UM} ;",
        f"DIEAREA ( 0 0 ) ( {600 * UM} {400 * UM} ) ;",
        f"COMPONENTS {len(cells)} ;",
    ]
    for instance, master, x, y in cells:
        lines.append(f"    - {escape(instance)} {master} + PLACED ( {round(x * UM)} {round(y * UM)} ) N ;")
    lines += ["END COMPONENTS", f"PINS {len(ports)} ;"]
    for port, x, y in ports:
        direction = "OUTPUT" if port == "scan_out" else "INPUT"
        lines.append(f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL"
                     f" + PLACED ( {x * UM} {y * UM} ) N ;")
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    for net, pins in nets.items():
        use = "CLOCK" if "clk" in net else "SIGNAL"
        lines.append(f"    - {escape(net)} " + " ".join(f"( {escape(instance)} {pin} )" for instance, pin in pins)
                     + f" + USE {use} ;")
    lines += ["END NETS", "END DESIGN"]
    (out / name).write_text("\n".join(lines) + "\n")

# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

PINS = {
    "sg13g2_inv_1": [("A", "INPUT"), ("Y", "OUTPUT")],
    "sg13g2_inv_4": [("A", "INPUT"), ("Y", "OUTPUT")],
    "sg13g2_nand2_1": [("A", "INPUT"), ("B", "INPUT"), ("Y", "OUTPUT")],
    "sg13g2_nand2_2": [("A", "INPUT"), ("B", "INPUT"), ("Y", "OUTPUT")],
    "sg13g2_o21ai_1": [("A1", "INPUT"), ("A2", "INPUT"), ("B1", "INPUT"), ("Y", "OUTPUT")],
    "sg13g2_buf_4": [("A", "INPUT"), ("X", "OUTPUT")],
    "sg13g2_buf_8": [("A", "INPUT"), ("X", "OUTPUT")],
    "sg13g2_lgcp_1": [("GATE", "INPUT"), ("CLK", "INPUT"), ("GCLK", "OUTPUT")],
    "sg13g2_dfrbpq_1": [("CLK", "INPUT"), ("D", "INPUT"), ("RESET_B", "INPUT"), ("Q", "OUTPUT")],
    "sg13g2_sdfrbpq_1": [("CLK", "INPUT"), ("D", "INPUT"), ("RESET_B", "INPUT"), ("SCD", "INPUT"),
                         ("SCE", "INPUT"), ("Q", "OUTPUT")],
    "sg13g2_tielo": [("L_LO", "OUTPUT")],
    "sg13g2_tiehi": [("L_HI", "OUTPUT")],
}


def write_lef(name, title):
    lines = [
        "# " + "-" * 77,
        f"# {name}    {title}",
        "# " + "-" * 77,
        "# Generated by make_case.py beside this file.",
        "",
        "VERSION 5.8 ;",
        "",
    ]
    for master, pins in PINS.items():
        lines.append(f"MACRO {master}")
        for pin, direction in pins + [("VDD", "INOUT"), ("VSS", "INOUT")]:
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"  END {pin}"]
        lines += [f"END {master}", ""]
    lines.append("END LIBRARY")
    (out / name).write_text("\n".join(lines) + "\n")

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

write("top.def", "Routed top with five spare groups in two regions", None)
write("top_host_reset.def", "Frame unit with a register on the host reset", "host_reset")
write("top_leaves_full.def", "Every leaf of the core clock at the fanout limit", "leaves_full")
write("top_resets_full.def", "Every copy of the core reset at the fanout limit", "resets_full")
write("top_enables_full.def", "Every scan enable copy at the fanout limit", "enables_full")
write_lef("cells.lef", "Pin directions of the cells in the test tops")
