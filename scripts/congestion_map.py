#!/usr/bin/env python3
# ==============================================================
# congestion_map.py   global route overflow drawn over the macros
# ==============================================================

"""Draws the gcell edges that a global route congestion report lists
as over capacity, over the die and macro outlines of a DEF, and counts
them by 20 um tile."""

import argparse
import collections
import re

import klayout.db as db
import klayout.lay as lay

MACRO_PREFIXES = ("fakeram", "fakeregfile")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    macros = []
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED|FIRM) \( (\S+) (\S+) \) (\S+)", section):
        if master.startswith(MACRO_PREFIXES):
            macros.append((name, master, int(x), int(y), orient))
    return units, die, macros


def read_lef_size(platform, master):
    text = open(f"{platform}/lef/{master}.lef").read()
    width, height = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", text).groups()
    return float(width), float(height)


def read_report(path):
    edges = []
    text = open(path).read()
    for kind, x0, y0, x1, y1 in re.findall(
            r"violation type: (\w+) congestion.*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
            text, re.S):
        edges.append((kind, float(x0), float(y0), float(x1), float(y1)))
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True, help="congestion report of the global router")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    units, die, macros = read_def(args.def_file)
    edges = read_report(args.report)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("congestion")
    outline = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    horizontal = layout.layer(3, 0)
    vertical = layout.layer(4, 0)

    top.shapes(outline).insert(db.Box(*die))
    for name, master, x, y, orient in macros:
        width, height = read_lef_size(args.platform, master)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(macro_layer).insert(db.Box(x, y, x + int(width * units), y + int(height * units)))

    # Each listed edge is grown to 2 um so that it shows at this scale
    grow = int(1.0 * units)
    tiles = collections.Counter()
    for kind, x0, y0, x1, y1 in edges:
        box = db.Box(int(x0 * units), int(y0 * units), int(x1 * units), int(y1 * units)).enlarged(grow, grow)
        top.shapes(horizontal if kind == "Horizontal" else vertical).insert(box)
        tiles[(kind, int(x0 // 20) * 20, int(y0 // 20) * 20)] += 1

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("congestion").cell_index(), index)
    styles = [((1, 0), "#808080", 1), ((2, 0), "#3060c0", 0), ((3, 0), "#ff3030", 0), ((4, 0), "#ffb000", 0)]
    for (number, datatype), colour, dither in styles:
        props = lay.LayerProperties()
        props.source = f"{number}/{datatype}@{index + 1}"
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int(colour[1:], 16)
        props.dither_pattern = dither
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_box(db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units))
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.png, args.width, height)

    print(f"{len(edges)} gcell edges over capacity "
          f"({sum(1 for e in edges if e[0] == 'Horizontal')} horizontal, "
          f"{sum(1 for e in edges if e[0] == 'Vertical')} vertical)")
    print("tile (20 um)           edges")
    for (kind, x, y), count in sorted(tiles.items(), key=lambda item: -item[1]):
        print(f"{kind:<10} x {x:3d} y {y:3d}  {count:5d}")


if __name__ == "__main__":
    main()
