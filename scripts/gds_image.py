#!/usr/bin/env python3
"""Picture of the final GDS"""
import argparse
import sys

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=480)
    args = parser.parse_args()

    # load the stream and show every layer from the top cell down
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, True)
    view.max_hier()
    view.add_missing_layers()
    view.zoom_fit()

    print(f"gds_image: {view.cellview(0).layout().top_cell().name}, {len(list(view.each_layer()))} layers")

    view.save_image(args.out, args.width, args.width)
    print(f"gds_image: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
