#!/usr/bin/env python3
# ==============================================================
# def_to_gds.py   stream the routed DEF with the cells' layouts
# ==============================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True, help="cell library layouts")
    parser.add_argument("--black-box", action="append", default=[],
                        help="masters without a layout, kept as their LEF view")
    parser.add_argument("--top", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # The kit's layer map and reader settings, with the LEF files
    # named here, so that nothing depends on the DEF's folder.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"def_to_gds: no cell {args.top} in {args.def_file}")

    # Cells in the library layouts
    library_cells = set()
    for library in args.gds:
        probe = db.Layout()
        probe.read(library)
        library_cells.update(probe.cell(index).name for index in range(probe.cells()))

    # Masters placed in the DEF. Vias are drawn by the DEF reader and
    # stay as they are.
    masters = set()
    for instance in top.each_inst():
        if not instance.cell.name.startswith("VIA_"):
            masters.add(instance.cell.name)
    black_boxes = set(args.black_box)

    # The library layouts replace the LEF views. Each placed master's
    # cell is emptied first and the layout is read into it.
    for index in range(layout.cells()):
        cell = layout.cell(index)
        if cell.name in masters and cell.name in library_cells:
            cell.clear()

    read_options = db.LoadLayoutOptions()
    read_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for library in args.gds:
        layout.read(library, read_options)

    # Library cells that the design does not place
    for index in list(layout.each_top_cell()):
        cell = layout.cell(index)
        if cell.name != args.top:
            layout.delete_cell_rec(index)

    # A placed master whose layout was found nowhere stops the stream.
    missing = sorted(masters - black_boxes - library_cells)
    if missing:
        sys.exit("def_to_gds: no layout for " + ", ".join(missing))

    layout.write(args.output)
    print(f"def_to_gds: {args.output}, {len(masters)} masters, "
          f"{len(masters & black_boxes)} kept as LEF views")


if __name__ == "__main__":
    main()
