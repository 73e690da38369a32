# Island picture
#
# Usage: klayout -b -r scripts/island_picture.py -rd gds=FILE -rd tsv=FILE -rd prefix=NAME -rd png=FILE [-rd title=TEXT]
import sys

import klayout.db as db
import klayout.lay as lay

gds = globals().get("gds")
tsv = globals().get("tsv")
prefix = globals().get("prefix")
png = globals().get("png")
title = globals().get("title")


def fail(message):
    print(f"island_picture: {message}")
    print("FAIL island_picture")
    sys.exit(1)


if not gds or not tsv or not prefix or not png:
    fail("give -rd gds=FILE -rd tsv=FILE (from scripts/placement_dump.tcl) -rd prefix=NAME -rd png=FILE")

# Read the cells of the island and the obstructions
cells = {}
obstructions = []
with open(tsv) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "inst":
            cells[fields[1]] = (fields[2], tuple(map(float, fields[4:8])))
        elif fields[0] == "obstruction":
            obstructions.append((fields[1], *map(float, fields[2:6])))
members = {name: cell for name, cell in cells.items() if name.startswith(prefix + "_")}
if not members:
    fail(f"no cell of {tsv} is named {prefix}_*")

# Frame the window round the island
margin = 4.0
x0 = min(box[0] for _, box in members.values()) - margin
y0 = min(box[1] for _, box in members.values()) - margin
x1 = max(box[2] for _, box in members.values()) + margin
y1 = max(box[3] for _, box in members.values()) + margin
window = db.DBox(x0, y0, x1, y1)
inside = [o for o in obstructions if window.overlaps(db.DBox(*o[1:]))]
print(f"island_picture: {len(members)} cells of {prefix}, {len(inside)} obstructions in the window")

# Load the layout and add the overlays
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("inst-color", "#808080")
index = view.load_layout(gds, True)
cellview = view.cellview(index)
layout = cellview.layout()
top = cellview.cell
outline = layout.layer(db.LayerInfo(1000, 0, "cells"))
labels = layout.layer(db.LayerInfo(1001, 0, "names"))
blocked = {"Metal2": layout.layer(db.LayerInfo(1002, 0, "Metal2 obstructions")),
           "Metal3": layout.layer(db.LayerInfo(1003, 0, "Metal3 obstructions"))}
for name, (master, box) in cells.items():
    cell_box = db.DBox(*box)
    if cell_box.overlaps(window):
        top.shapes(outline).insert(cell_box)
        if name in members:
            short = name[len(prefix) + 1:]
            top.shapes(labels).insert(db.DText(short, cell_box.left + 0.1, cell_box.top - 0.4))
for layer_name, ox0, oy0, ox1, oy1 in inside:
    if layer_name in blocked:
        top.shapes(blocked[layer_name]).insert(db.DBox(ox0, oy0, ox1, oy1))

# Show Metal1 to Metal3, their vias and the overlays
# GDS layer numbers of the IHP SG13G2 stack.
layers = [
    ("1000/0", "#606060", "cells", 1, True),
    ("8/0", "#c0c0c0", "Metal1", 5, False),
    ("19/0", "#000000", "Via1", 0, False),
    ("10/0", "#3a8fe0", "Metal2", 9, False),
    ("29/0", "#000000", "Via2", 0, False),
    ("30/0", "#2fa040", "Metal3", 10, False),
    ("1002/0", "#ff00ff", "Metal2 obstructions", 2, True),
    ("1003/0", "#c00000", "Metal3 obstructions", 3, True),
    ("1001/0", "#000000", "names", 0, True),
]
view.clear_layers()
for source, colour, name, pattern, own in layers:
    props = lay.LayerPropertiesNode()
    props.source = f"{source}@1"
    props.name = name
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = pattern
    props.width = 1
    props.transparent = not own
    view.insert_layer(view.end_layers(), props)
view.max_hier_levels = 20
view.zoom_box(window)
width = 1600
height = max(400, int(width * window.height() / window.width()))
view.save_image(png, width, height)
print(f"island_picture: wrote {png}{', ' + title if title else ''}")
