#!/usr/bin/env python3
"""Layout picture"""

import argparse
import sys

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--height", type=int, default=600)
    parser.add_argument("--hide", default="", help="comma-separated GDS layer numbers to leave out")
    args = parser.parse_args()

    # Load the layout and show its top cell whole
    print(f"layout_picture: reading {args.gds}", flush=True)
    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.max_hier()
    if args.hide:
        hidden = {int(layer) for layer in args.hide.split(",")}
        for node in view.each_layer():
            node.visible = node.source_layer not in hidden
    view.zoom_fit()

    # Write the picture
    view.save_image(args.png, args.width, args.height)
    print(f"layout_picture: wrote {args.png}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
