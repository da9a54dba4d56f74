#!/usr/bin/env python3
# ============================================================================
# layout_picture.py
# PNG picture of a placed or routed layout
# ============================================================================
"""Usage: layout_picture.py --out PNG --width PIXELS (--gds GDS | --def DEF --lef LEF ...)"""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--gds")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    view = lay.LayoutView()
    if args.gds:
        view.load_layout(args.gds, True)
    elif args.def_file:
        options = db.LoadLayoutOptions()
        options.lefdef_config.macro_resolution_mode = 1
        options.lefdef_config.read_lef_with_def = False
        options.lefdef_config.lef_files = args.lef
        options.lefdef_config.produce_cell_outlines = True
        options.lefdef_config.cell_outline_layer = "OUTLINE"
        view.load_layout(args.def_file, options, True)
    else:
        sys.exit("layout picture: give --gds or --def")

    view.max_hier()
    view.zoom_fit()
    layout = view.cellview(0).layout()
    box = layout.top_cell().bbox()
    if box.empty():
        sys.exit("layout picture: the layout is empty")
    height = max(1, int(args.width * box.height() / box.width()))
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.save_image(args.out, args.width, height)
    print(f"layout picture: {args.out} ({args.width} x {height})")


if __name__ == "__main__":
    main()
