# ============================================================================
# spare_picture.py : picture of a level with its spare modules marked
# ============================================================================
# Usage: python3 eco/spare/spare_picture.py DEF OUT.png LEF...
# Standard cells are drawn grey, macros dark and spare cells red, from the
# DEF's placement and the LEF sizes; wires are left out.

import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, out_path, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]

sizes = {}
for lef in lefs:
    text = open(lef).read()
    for match in re.finditer(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
        sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))

text = open(def_path).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]

layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("level")
outline = layout.layer(1, 0)
macros = layout.layer(2, 0)
cells = layout.layer(3, 0)
spares = layout.layer(4, 0)
top.shapes(outline).insert(db.Box(*die))

place = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
for entry in section.split(";")[1:]:
    fields = entry.split()
    if len(fields) < 3 or fields[0] != "-" or fields[2] not in sizes:
        continue
    found = place.search(entry)
    if not found or re.match(r"sg13g2_(fill|decap)_", fields[2]):
        continue
    x, y, orient = int(found.group(1)), int(found.group(2)), found.group(3)
    width, height = (round(v * dbu) for v in sizes[fields[2]])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    layer = spares if fields[1].startswith("spare_m") else (cells if fields[2].startswith("sg13g2_") else macros)
    box = db.Box(x, y, x + width, y + height)
    if layer == spares:
        box = box.enlarged(round(2 * dbu), round(2 * dbu))
    top.shapes(layer).insert(box)

# Drawing
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for layer, (frame, fill, pattern) in ((outline, ("#000000", "#ffffff", 0)), (macros, ("#404040", "#808080", 0)),
                                      (cells, ("#c8c8c8", "#d8d8d8", 0)), (spares, ("#d00000", "#ff0000", 0))):
    info = layout.get_info(layer)
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.frame_color = int(frame[1:], 16)
    props.fill_color = int(fill[1:], 16)
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
width = 1600
height = round(width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(out_path, width, height)
print(f"spare picture: {out_path}, {width} x {height}")
