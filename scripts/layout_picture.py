#!/usr/bin/env python3
"""Draws a placed or routed database as a PNG: die, macros, logic cells, reserved M7 bands and pins.

Usage: layout_picture.py DATABASE.odb PICTURE.png
Runs OpenROAD to list the boxes, then KLayout to draw them.
"""

import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay


def main():
    database, picture = sys.argv[1], sys.argv[2]
    here = os.path.dirname(os.path.abspath(__file__))
    with tempfile.TemporaryDirectory() as scratch:
        boxes = os.path.join(scratch, "boxes.txt")
        environment = dict(os.environ, PICTURE_ODB=database, PICTURE_BOXES=boxes)
        subprocess.run(["openroad", "-exit", "-no_splash", "-no_init",
                        os.path.join(here, "layout_dump.tcl")],
                       env=environment, check=True, stdout=subprocess.DEVNULL)
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("fru")
        layers = {kind: layout.layer(number, 0)
                  for number, kind in enumerate(["die", "cell", "macro", "band", "pin"], start=1)}
        with open(boxes) as handle:
            for line in handle:
                kind, *values = line.split()
                x0, y0, x1, y1 = (float(value) for value in values)
                if kind == "band":
                    # The bands span the die on M7 over everything else, so
                    # they are marked in strips above and below it
                    top.shapes(layers[kind]).insert(db.DBox(x0, y1 + 3, x1, y1 + 15))
                    top.shapes(layers[kind]).insert(db.DBox(x0, y0 - 15, x1, y0 - 3))
                else:
                    top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    colours = {"die": 0x000000, "cell": 0x4a7fb5, "macro": 0xc0504d, "band": 0xe0a020, "pin": 0x2e8b57}
    view.clear_layers()
    for number, kind in enumerate(["die", "cell", "macro", "band", "pin"], start=1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = colours[kind]
        properties.frame_color = colours[kind]
        properties.dither_pattern = 1 if kind == "die" else 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, 900, 640)


if __name__ == "__main__":
    main()
