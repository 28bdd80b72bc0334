#!/usr/bin/env python3
"""Picture of a window of a filled GDS, drawn shapes outlined and fill solid."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# GDS layer, colour
LAYERS = {
    "Activ": (1, 0x00c000),
    "Metal1": (8, 0x4060ff),
    "Metal2": (10, 0xff4040),
    "Metal3": (30, 0x30c0c0),
    "Metal4": (50, 0xe0a000),
    "Metal5": (67, 0xc040c0),
    "TopMetal1": (126, 0xa0a0a0),
    "TopMetal2": (134, 0x806040),
}
FILLER = 22


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--layers", nargs="+", required=True, choices=sorted(LAYERS))
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.clear_layers()
    for name in args.layers:
        number, colour = LAYERS[name]
        for datatype, pattern in ((0, 1), (FILLER, 0)):
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/{datatype}@1"
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = pattern
            node.name = f"{name} {'fill' if datatype == FILLER else 'drawn'}"
            view.insert_layer(view.end_layers(), node)
    view.max_hier()
    box = db.DBox(*args.box)
    view.zoom_box(box)
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"fill_picture: {args.out}, {box} of {args.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
