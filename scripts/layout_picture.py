#!/usr/bin/env python3
# ==============================================================
# layout_picture.py   README picture of the routed floorplan
# ==============================================================

import argparse
import fnmatch
import re
import sys

import klayout.db as db
import klayout.lay as lay

MACRO_CELLS = ("fakeram*", "fakeregfile*")
STAGES = (
    ("stage 1", "DMA stage 1", "u_feedthrough.first_*"),
    ("stage 2", "DMA stage 2", "u_feedthrough.out_*"),
)
MESH_LAYERS = ("M8", "M9")

# Drawing order, bottom first: name, fill, frame, dither (0 solid, 1 hollow)
STYLES = {
    "die":     (0xffffff, 0x202020, 1),
    "rows":    (0xdfe6ee, 0xdfe6ee, 0),
    "mesh":    (0xe0d6bd, 0xe0d6bd, 0),
    "macros":  (0xa9c4e8, 0x1f3f78, 0),
    "stage 1": (0xe0701a, 0xe0701a, 0),
    "stage 2": (0x8a2be2, 0x8a2be2, 0),
    "labels":  (0x10204a, 0x10204a, 0),
    "legend":  (0x303030, 0x303030, 0),
}

# Label height in um, about eight pixels at README size
LABEL_UM = 5.5

# A register is some 1 um wide, under two pixels at README size,
# so each is drawn as a square of this side.
MARK_UM = 1.8


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"rows": [], "components": [], "stripes": []}
    section = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["unit"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((x, y, count * step))
            elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS", "PINS"):
                section = words[0]
                if section == "NETS":
                    break
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                at = words.index("(")
                name = words[1].replace("\\", "")
                design["components"].append(
                    (name, words[2], int(words[at + 1]), int(words[at + 2]), words[at + 4]))
            elif section == "SPECIALNETS":
                match = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
                if match and match.group(1) in MESH_LAYERS and int(match.group(2)) > 0:
                    x0, y0, x1, y1 = match.group(3, 4, 5, 6)
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    design["stripes"].append((int(x0), int(y0), int(x1), int(y1), int(match.group(2))))
    for key in ("unit", "die"):
        if key not in design:
            sys.exit(f"{path}: no {key} found")
    return design


def draw_text(shapes, text, x, y, height, room=None, centre=True):
    """Text as polygons, so that it scales and turns with the view.
    Within room (width, height) it runs upwards where that fits
    better, and shrinks to fit."""
    generator = db.TextGenerator.default_generator()
    glyphs = generator.text(text, shapes.layout().dbu, height / (generator.height() * generator.dbu()))
    if room:
        across = min(1.0, 0.9 * room[0] / glyphs.bbox().width())
        upwards = min(1.0, 0.9 * room[1] / glyphs.bbox().width())
        if upwards > across and room[1] > room[0]:
            glyphs.transform(db.Trans.R90)
        scale = max(across, upwards)
        if scale < 1.0:
            glyphs = glyphs.transformed(db.ICplxTrans(scale))
    box = glyphs.bbox()
    dy = y - box.center().y
    dx = x - (box.center().x if centre else box.left)
    shapes.insert(glyphs.moved(dx, dy))


def short_name(instance):
    parts = [part for part in instance.split(".") if part != "u_macro"]
    name = parts[-1][2:] if parts[-1].startswith("u_") else parts[-1]
    return name.replace("_", " ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the macros' sizes")
    parser.add_argument("--width", type=int, default=480)
    args = parser.parse_args()

    design = read_def(args.def_file)
    sizes = macro_sizes(args.lef)
    unit = design["unit"]
    layout = db.Layout()
    layout.dbu = 1.0 / unit
    top = layout.create_cell("tsa")
    layers = {}
    numbers = {}
    for number, name in enumerate(STYLES, start=1):
        layers[name] = layout.layer(number, 0, name)
        numbers[name] = number

    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    top.shapes(layers["die"]).insert(db.Box(x0, y0, x1, y1))

    # Cell rows as one merged area
    ys = sorted({row[1] for row in design["rows"]})
    steps = [b - a for a, b in zip(ys, ys[1:]) if b > a]
    row_height = min(steps) if steps else 0
    rows = db.Region([db.Box(x, y, x + length, y + row_height) for x, y, length in design["rows"]])
    top.shapes(layers["rows"]).insert(rows.merged())

    for sx0, sy0, sx1, sy1, stripe_width in design["stripes"]:
        half = stripe_width // 2
        top.shapes(layers["mesh"]).insert(
            db.Box(min(sx0, sx1) - half, min(sy0, sy1) - half, max(sx0, sx1) + half, max(sy0, sy1) + half))

    # Macros with their names, and the feedthrough registers
    macros = 0
    mark = int(MARK_UM * unit)
    staged = {label: 0 for _, label, _ in STAGES}
    for name, cell, x, y, orient in design["components"]:
        if any(fnmatch.fnmatch(cell, pattern) for pattern in MACRO_CELLS):
            if cell not in sizes:
                sys.exit(f"no LEF size for macro {cell}")
            w, h = (int(size * unit) for size in sizes[cell])
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            top.shapes(layers["macros"]).insert(db.Box(x, y, x + w, y + h))
            draw_text(top.shapes(layers["labels"]), short_name(name), x + w // 2, y + h // 2,
                      LABEL_UM, room=(w, h))
            macros += 1
            continue
        for layer, label, pattern in STAGES:
            if fnmatch.fnmatch(name, pattern):
                top.shapes(layers[layer]).insert(db.Box(x, y, x + mark, y + mark))
                staged[label] += 1
    if not macros:
        sys.exit("no macro found in the DEF")
    for label, count in staged.items():
        if not count:
            sys.exit(f"no register of the {label} found in the DEF")

    # Legend below the die
    legend = [("macros", "SRAM macro"), ("rows", "cell rows"), ("mesh", "M8/M9 power")]
    legend += [(layer, label) for layer, label, _ in STAGES]
    key = int(0.03 * width)
    gap = int(0.06 * height)
    columns = 3
    column_width = width // columns
    for index, (layer, name) in enumerate(legend):
        left = x0 + (index % columns) * column_width
        bottom = y0 - gap * (1 + index // columns) - key
        top.shapes(layers[layer]).insert(db.Box(left, bottom, left + key, bottom + key))
        draw_text(top.shapes(layers["legend"]), name, left + int(1.5 * key), bottom + key // 2,
                  LABEL_UM, centre=False)
    legend_depth = gap * (1 + (len(legend) - 1) // columns) + key + gap // 2

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("tsa").cell_index(), index)
    view.clear_layers()
    for name, (fill, frame, dither) in STYLES.items():
        props = lay.LayerProperties()
        props.source = f"{numbers[name]}/0@{index + 1}"
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = dither
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()

    margin = int(0.02 * width)
    box = db.DBox(db.Box(x0 - margin, y0 - legend_depth, x1 + margin, y1 + margin).to_dtype(layout.dbu))
    view.zoom_box(box)
    pixels_high = int(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, pixels_high)
    print(f"{args.png}: {args.width} x {pixels_high}, {macros} macros, "
          + ", ".join(f"{count} {label} registers" for label, count in staged.items()))


if __name__ == "__main__":
    main()
