#!/usr/bin/env python3
# ==============================================================
# layout_picture.py   draws the routed GDS as a PNG
# ==============================================================

import argparse

import klayout.db as db
import klayout.lay as lay

# M3 and M4 by their GDS numbers, which show the macros as gaps
LAYERS = {30: "#3070ff", 40: "#30c060"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.max_hier()
    layout = view.cellview(0).layout()
    view.clear_layers()
    for number, colour in LAYERS.items():
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        props = lay.LayerProperties()
        props.source = f"{number}/0"
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int(colour[1:], 16)
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#000000")
    view.zoom_fit()
    height = int(args.width * layout.top_cell().dbbox().height() / layout.top_cell().dbbox().width())
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
