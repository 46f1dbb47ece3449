"""Read-back of the GDS view in KLayout against the abstract's outline, pins and obstructions."""

import os
import re
import sys

import klayout.db as kdb

views = os.environ["HANDOFF_BUILD"]
gds_file = os.environ.get("CHECK_GDS", os.path.join(views, "fru.gds"))
lef_file = os.environ.get("CHECK_LEF", os.path.join(views, "fru.lef"))
technology = os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyt")
differences = 0


def differ(message):
    global differences
    differences += 1
    print(f"differ: {message}")


def read_lef(path):
    """Macro name, size, pin shapes and obstructions of a LEF abstract, in um."""
    macro, size = None, None
    pins, obstructions = {}, {}
    pin, layer, section = None, None, None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, section = words[1], "pin"
            elif words[0] == "OBS":
                section = "obstruction"
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(word) for word in words[1:5])
                if section == "pin":
                    pins.setdefault(pin, []).append((layer, box))
                elif section == "obstruction":
                    obstructions.setdefault(layer, []).append(box)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                section = None
    return macro, size, pins, obstructions


def layer_map(path):
    """Name to (layer, datatype) from the kit's KLayout technology."""
    with open(path) as lyt:
        text = lyt.read()
    found = {}
    for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        found[name] = (int(number), int(datatype))
    return found


macro, size, lef_pins, obstructions = read_lef(lef_file)
print(f"read: {lef_file}, macro {macro}, {len(lef_pins)} pins")
layers = layer_map(technology)

layout = kdb.Layout()
layout.read(gds_file)
dbu = layout.dbu
print(f"read: {gds_file}, {layout.cells()} cells, database unit {dbu} um")


def to_box(box):
    return kdb.Box(*(round(value / dbu) for value in box))


# Top cell and outline
tops = [cell.name for cell in layout.top_cells()]
if tops != [macro]:
    differ(f"top cells {tops}, the LEF's macro is {macro}")
    sys.exit(1)
top = layout.cell(macro)
outline = to_box((0.0, 0.0) + size)
boundary = layout.find_layer(*layers["DIEAREA"])
boundary_box = top.bbox_per_layer(boundary) if boundary is not None else kdb.Box()
if boundary_box != outline:
    differ(f"die area {boundary_box.to_dtype(dbu)} in the GDS, LEF outline {outline.to_dtype(dbu)}")
if not outline.contains(top.bbox().p1) or not outline.contains(top.bbox().p2):
    differ(f"the layout spans {top.bbox().to_dtype(dbu)}, beyond the LEF outline {outline.to_dtype(dbu)}")
print(f"read: outline {outline.to_dtype(dbu)}, layout extent {top.bbox().to_dtype(dbu)}")

# Pins: a pin shape and a label of the same name on the LEF's pin layer
gds_pins, gds_labels = {}, {}
for name in sorted({layer for shapes in lef_pins.values() for layer, box in shapes} |
                   {re.sub(r"\.PIN$", "", key) for key in layers if key.endswith(".PIN")}):
    pin_layer = layout.find_layer(*layers[f"{name}.PIN"]) if f"{name}.PIN" in layers else None
    label_layer = layout.find_layer(*layers[f"{name}.LABEL"]) if f"{name}.LABEL" in layers else None
    if pin_layer is not None:
        for shape in top.shapes(pin_layer).each():
            gds_pins.setdefault(name, []).append(shape.bbox())
    if label_layer is not None:
        for shape in top.shapes(label_layer).each():
            if shape.is_text():
                gds_labels.setdefault(shape.text.string, []).append((name, kdb.Point(shape.text.x, shape.text.y)))

unmatched = {layer: list(boxes) for layer, boxes in gds_pins.items()}
for pin, shapes in sorted(lef_pins.items()):
    for layer, box in shapes:
        expected = to_box(box)
        candidates = unmatched.get(layer, [])
        if expected in candidates:
            candidates.remove(expected)
        else:
            differ(f"pin {pin}: LEF shape on {layer} {expected.to_dtype(dbu)} has no pin shape in the GDS")
    labels = gds_labels.pop(pin, [])
    inside = [label for label in labels
              if any(label[0] == layer and to_box(box).contains(label[1]) for layer, box in shapes)]
    if not inside:
        differ(f"pin {pin} has no label on its shapes in the GDS")
for layer, boxes in unmatched.items():
    for box in boxes:
        differ(f"GDS pin shape on {layer} {box.to_dtype(dbu)} belongs to no LEF pin")
for label in sorted(gds_labels):
    differ(f"GDS label {label} names no LEF pin")
print(f"read: {sum(len(boxes) for boxes in gds_pins.values())} pin shapes and "
      f"{sum(len(shapes) for shapes in lef_pins.values())} LEF pin shapes compared")

# Every metal shape of the layout lies under the LEF's obstructions or pins
for name in [f"M{level}" for level in range(1, 10)]:
    index = layout.find_layer(*layers[name])
    if index is None:
        continue
    covered = kdb.Region([to_box(box) for box in obstructions.get(name, [])])
    covered += kdb.Region([to_box(box) for shapes in lef_pins.values() for layer, box in shapes if layer == name])
    extent = top.bbox_per_layer(index)
    if extent.empty():
        continue
    if (kdb.Region(extent) - covered).is_empty():
        continue
    shapes = kdb.Region(top.begin_shapes_rec(index))
    outside = shapes - covered
    if not outside.is_empty():
        first = next(iter(outside.each())).bbox().to_dtype(dbu)
        differ(f"{name}: {outside.count()} pieces of the layout lie outside the LEF's obstructions, the first at {first}")
    print(f"read: {name} shapes against {covered.count()} LEF rectangles")

print(f"handoff_gds: {differences} differences")
sys.exit(1 if differences else 0)
