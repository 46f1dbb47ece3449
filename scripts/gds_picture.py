#!/usr/bin/env python3
"""Draws a routed GDS as a PNG, metal layers M2 to M7 over the macros.

Usage: gds_picture.py LAYOUT.gds PICTURE.png [WIDTH]
"""

import sys

import klayout.db as db
import klayout.lay as lay

# Layer numbers of the kit's GDS, with a colour each
METALS = [(20, "M2", 0x3050ff), (30, "M3", 0x20c020), (40, "M4", 0xe0a000),
          (50, "M5", 0xe03030), (60, "M6", 0xa040e0), (70, "M7", 0x00c0c0)]
BOUNDARY = (235, 0)


def main():
    gds, picture = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds, True)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    view.clear_layers()

    for number, name, colour in METALS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)

    outline = lay.LayerPropertiesNode()
    outline.source = f"{BOUNDARY[0]}/{BOUNDARY[1]}@{index + 1}"
    outline.frame_color = 0x000000
    outline.fill_color = 0x000000
    outline.dither_pattern = 1
    view.insert_layer(view.end_layers(), outline)

    view.max_hier()
    box = top.dbbox()
    height = int(width * box.height() / box.width())
    view.zoom_box(box)
    view.set_config("cell-frame-visible", "false")
    view.update_content()
    view.save_image(picture, width, height)
    print(f"gds_picture: {picture}, {width} x {height} pixels, die {box.width():.2f} x {box.height():.2f} um")


if __name__ == "__main__":
    main()
