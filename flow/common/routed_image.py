#!/usr/bin/env python3
# ============================================================================
# routed_image.py : small PNG of a routed GDS
# ============================================================================
"""Draws the routing layers and the macro outlines of a routed GDS into a small PNG."""

import argparse

import klayout.db as db
import klayout.lay as lay

# GDS layer, colour; M2 to M6 and the cell outlines of the DEF
LAYERS = {
    (20, 0): 0x4060d0,
    (30, 0): 0x40a040,
    (40, 0): 0xd08020,
    (50, 0): 0xc03090,
    (60, 0): 0x20a0b0,
    (235, 0): 0x000000,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--layer", nargs="+", default=[],
                        help="more layers to draw, as NUMBER/DATATYPE:RRGGBB")
    options = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("min-inst-label-size", "100000")
    index = view.load_layout(options.gds, False)
    layout = view.cellview(index).layout()
    view.clear_layers()
    layers = dict(LAYERS)
    for entry in options.layer:
        source, colour = entry.split(":")
        number, datatype = source.split("/")
        layers[(int(number), int(datatype))] = int(colour, 16)
    for (number, datatype), colour in layers.items():
        if layout.find_layer(number, datatype) is None:
            continue
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/{datatype}@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if number == 235 else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()

    box = layout.top_cell().bbox()
    height = max(1, round(options.width * box.height() / box.width()))
    view.save_image(options.output, options.width, height)


if __name__ == "__main__":
    main()
