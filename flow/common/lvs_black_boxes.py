# -----------------------------------------------------------------------------
# lvs_black_boxes.py    Macros reduced to their pins for LVS
# -----------------------------------------------------------------------------

import argparse

import klayout.db as db

PIN_DATATYPE = 2
DRAWING_DATATYPE = 0


def reduce_layout(source, target, top, macros):
    layout = db.Layout()
    layout.read(source)
    for name in macros:
        cell = layout.cell(name)
        if cell is None:
            raise SystemExit(f"{source} has no cell {name}")

        # Pin shapes do not connect in the deck, so each is also drawn on
        # its metal, where the routes and labels of the macro meet it.
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype != PIN_DATATYPE:
                continue
            metal = layout.layer(info.layer, DRAWING_DATATYPE)
            for shape in cell.shapes(index).each():
                if not shape.is_text():
                    cell.shapes(metal).insert(shape.polygon)

        cell.clear_insts()

    # Cells that only the macros used are now unplaced tops of their own.
    for cell in list(layout.top_cells()):
        if cell.name != top:
            layout.prune_cell(cell.cell_index(), -1)
    layout.write(target)


def reduce_netlist(sources, target, macros):
    with open(target, "w") as output:
        for source in sources:
            lines = open(source).read().splitlines()
            index = 0
            while index < len(lines):
                words = lines[index].split()
                if len(words) > 1 and words[0].upper() == ".SUBCKT" and words[1] in macros:
                    output.write(lines[index] + "\n")
                    index += 1
                    while index < len(lines) and lines[index].startswith("+"):
                        output.write(lines[index] + "\n")
                        index += 1
                    output.write(".ENDS\n\n")
                else:
                    index += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--gds-out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cdl", nargs="+", required=True, help="netlists that define the macros")
    parser.add_argument("--cdl-out", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    arguments = parser.parse_args()

    reduce_layout(arguments.gds, arguments.gds_out, arguments.top, arguments.macros)
    reduce_netlist(arguments.cdl, arguments.cdl_out, arguments.macros)


if __name__ == "__main__":
    main()
