#!/usr/bin/env python3
"""Renders a layout (GDS, or DEF with its LEFs) to a small PNG for the documents."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# Metal and via layers of sky130 (GDS layer, datatype), drawn bottom up
DRAWN = [
    ((235, 4), "#808080"),  # cell outlines
    ((68, 20), "#4060ff"),  # met1
    ((69, 20), "#ff4040"),  # met2
    ((70, 20), "#40c040"),  # met3
    ((71, 20), "#c040c0"),  # met4
    ((72, 20), "#e0a000"),  # met5
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="GDS, or DEF with --lef")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files, technology first, for a DEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    if args.layout.endswith(".def"):
        options = db.LoadLayoutOptions()
        options.lefdef_config.lef_files = args.lef
        options.lefdef_config.macro_resolution_mode = 1
        view.load_layout(args.layout, options, True)
    else:
        view.load_layout(args.layout, True)
    view.max_hier()

    layout = view.active_cellview().layout()
    view.clear_layers()
    for (number, datatype), colour in DRAWN:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/{datatype}@1"
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int(colour[1:], 16)
        # outlines hollow, metals stippled so that the layers below show
        props.dither_pattern = 1 if (number, datatype) == (235, 4) else 5
        view.insert_layer(view.end_layers(), props)
    if view.begin_layers().at_end():
        sys.exit("layout picture: none of the drawn layers is in the layout")

    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = max(1, int(args.width * box.height() / max(box.width(), 1e-9)))
    view.save_image(args.out, args.width, height)
    print(f"{args.out}: {args.width} x {height} px of {box.width():.0f} x {box.height():.0f} um")


if __name__ == "__main__":
    main()
