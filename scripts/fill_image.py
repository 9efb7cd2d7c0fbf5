#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fill_image.py  Picture of drawn metal and fill in a window
# ----------------------------------------------------------------------------
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# Drawn wires dark, fill light, one hue for each layer
COLOURS = {"drawing": {"Metal3": 0x1f4e9c, "Metal4": 0x1e7b34},
           "filler": {"Metal3": 0x9db8e8, "Metal4": 0x9fdcaa}}
SOURCES = {"Metal3": 30, "Metal4": 50}


def main():
    parser = argparse.ArgumentParser(description="Draws metal layers and their fill in a window of a GDS.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--window", nargs=4, type=float, required=True, help="x1 y1 x2 y2 in um")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--layers", nargs="+", default=["Metal3"], choices=sorted(SOURCES))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    if layout.cell(args.top) is None:
        sys.exit(f"fill_image: no cell {args.top} in {args.gds}")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for purpose, datatype in (("filler", 22), ("drawing", 0)):
        for layer in args.layers:
            number = SOURCES[layer]
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/{datatype}@1"
            node.fill_color = COLOURS[purpose][layer]
            node.frame_color = COLOURS[purpose][layer]
            node.dither_pattern = 0
            node.name = f"{layer} {purpose}"
            view.insert_layer(view.end_layers(), node)
    x1, y1, x2, y2 = args.window
    view.zoom_box(db.DBox(x1, y1, x2, y2))
    height = int(args.width * (y2 - y1) / (x2 - x1))
    view.save_image(args.out, args.width, height)
    print(f"fill_image: wrote {args.out}")


if __name__ == "__main__":
    main()
