#!/usr/bin/env python3
"""Signal-layer cost of the power grid, from grid_trial.tcl's box list.

For each layer: the share of the core's area under grid metal, and the share
of the layer's tracks (vertical on M3, M5, M7) that meet grid metal
somewhere along the core.
"""
import sys
from collections import defaultdict

import klayout.db as kdb

# Core of the fixed outline, in dbu
CORE = kdb.Box(2160, 2160, 441430, 295010)
VERTICAL = {"M3", "M5", "M7"}

boxes = defaultdict(kdb.Region)
with open(sys.argv[1]) as shapes:
    for line in shapes:
        layer, *corners = line.split()
        boxes[layer].insert(kdb.Box(*map(int, corners)))

core = kdb.Region(CORE)
print("layer  area  tracks")
for layer in ["M2", "M3", "M4", "M5", "M6", "M7"]:
    region = (boxes[layer] & core).merged()
    # Projection across the tracks: every box stretched over the core's
    # length in the layer's direction
    stretched = kdb.Region()
    for box in region.each():
        box = box.bbox()
        if layer in VERTICAL:
            stretched.insert(kdb.Box(box.left, CORE.bottom, box.right, CORE.top))
        else:
            stretched.insert(kdb.Box(CORE.left, box.bottom, CORE.right, box.top))
    tracks = stretched.merged().area() / CORE.area()
    print(f"{layer}  {100.0 * region.area() / CORE.area():5.2f}%  {100.0 * tracks:5.1f}%")
