# -----------------------------------------------------------------------------
# gds_library.py    Macro layouts joined with each cell once
# -----------------------------------------------------------------------------

import argparse

import klayout.db as db


def flat_region(layout, cell, info):
    index = layout.find_layer(info)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


def same_geometry(first, second, name):
    cell_a = first.cell(name)
    cell_b = second.cell(name)
    infos = {first.get_info(index) for index in first.layer_indexes()}
    infos |= {second.get_info(index) for index in second.layer_indexes()}
    return all((flat_region(first, cell_a, info) ^ flat_region(second, cell_b, info)).is_empty()
               for info in infos)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()

    # Macros generated together share leaf cells by name. Read one after
    # the other into one layout, their shapes would be added to the first
    # copy and every shared cell drawn twice, so a name already read is
    # skipped, once its geometry is found to be the same.
    library = db.Layout()
    library.read(arguments.sources[0])
    macros = {cell.name for cell in library.top_cells()}
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for source in arguments.sources[1:]:
        layout = db.Layout()
        layout.read(source)
        macros |= {cell.name for cell in layout.top_cells()}
        known = {cell.name for cell in library.each_cell()}
        differing = [cell.name for cell in layout.each_cell()
                     if cell.name in known and not same_geometry(library, layout, cell.name)]
        if differing:
            raise SystemExit(f"{source}: cells that differ from an earlier layout: {', '.join(differing)}")
        library.read(source, options)

    # Cells that only the skipped copies used are left without a parent.
    for cell in list(library.top_cells()):
        if cell.name not in macros:
            library.prune_cell(cell.cell_index(), -1)

    library.write(arguments.out)
    count = len(list(library.each_cell()))
    print(f"{arguments.out}: {count} cells from {len(arguments.sources)} layouts")


if __name__ == "__main__":
    main()
