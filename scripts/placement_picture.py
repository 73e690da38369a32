# Placement picture
#
# Usage: klayout -b -r scripts/placement_picture.py -rd tsv=FILE -rd png=FILE [-rd title=TEXT] [-rd spares=1]
import math
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

tsv = globals().get("tsv")
png = globals().get("png")
title = globals().get("title")
spares_mode = globals().get("spares") == "1"
used_file = globals().get("used")


def fail(message):
    # A SystemExit with a message leaves klayout with status 0, so the message
    # is printed and the status set here
    print(f"placement_picture: {message}")
    print("FAIL placement_picture")
    sys.exit(1)


if not tsv or not png:
    fail("give -rd tsv=FILE -rd png=FILE (from scripts/placement_dump.tcl)")

# Picture sizes in pixels
width_px = 2000
legend_px = 440
margin_px = 30
title_px = 50
oversampling = 2

# Colour families, one for each top unit, larger units first
families = {
    "u_front": ["#4e79a7", "#76b7b2", "#59a14f", "#a0cbe8", "#8cd17d", "#499894", "#86bcb6"],
    "u_back": ["#e15759", "#f28e2b", "#b07aa1", "#ff9d9a", "#ffbe7d", "#d4a6c8", "#d37295"],
    "u_record_out": ["#9c755f", "#d7b5a6"],
    "u_config": ["#fabfd2", "#bab0ac"],
}
spare_colours = ["#79706e", "#b6992d", "#f1ce63", "#a3acb9"]
unassigned_colour = "#c8c8c8"
# A unit with fewer cells than this joins its top unit
min_unit_cells = 150


def split_name(name):
    return re.split(r"(?<!\\)\.", name)


def unit_of(name):
    """Second-level unit of a hierarchical name, or None."""
    parts = split_name(name)
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return None
    unit = parts[: min(2, len(parts) - 1)]
    return ".".join(re.sub(r"\\\[\d+\\\]$", "", part) for part in unit)


def clean(name):
    return name.replace("\\", "")


# Read the dump
print(f"placement_picture: reading {tsv}")
insts = {}
ports = {}
nets = []
obstructions = []
die = core = None
design = source = ""
with open(tsv) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        if kind == "inst":
            name, master, role = fields[1:4]
            insts[name] = {"master": master, "kind": role, "box": tuple(map(float, fields[4:8])), "unit": None}
        elif kind == "net":
            nets.append((fields[1], fields[2], fields[3:]))
        elif kind == "port":
            ports[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
        elif kind == "die":
            die = tuple(map(float, fields[1:5]))
        elif kind == "core":
            core = tuple(map(float, fields[1:5]))
        elif kind == "design":
            design, source = fields[1:3]
        elif kind == "obstruction":
            obstructions.append((fields[1], *map(float, fields[2:6])))
        else:
            fail(f"unknown record {kind!r} in {tsv}")
if die is None or core is None or not insts:
    fail(f"{tsv} has no die, core or instances")
cells = {name: inst for name, inst in insts.items() if inst["kind"] == "cell"}
macros = {name: inst for name, inst in insts.items() if inst["kind"] == "macro"}
print(f"placement_picture: {len(cells)} cells, {len(macros)} macros, {len(nets)} nets")

# Name the units of the named cells and macros
for name, inst in insts.items():
    inst["unit"] = unit_of(name)
named = sum(1 for inst in cells.values() if inst["unit"])

# Give unnamed cells the unit of the nets they drive
# A net named inside a second-level unit settles its driver at once. A net
# named at the top of a unit may join its sub-units, so its driver is left
# to the vote of the loads' units, macros included. The rounds repeat until
# nothing changes, so that a chain of unnamed gates takes the unit at its
# end. Cells left over then take the unit of the nets they read.
driven = {}
read = {}
for net_name, driver, loads in nets:
    if driver in cells:
        driven.setdefault(driver, []).append((net_name, loads))
    for load in loads:
        if load in cells:
            read.setdefault(load, []).append(driver)
for name, outputs in driven.items():
    if cells[name]["unit"] is None:
        for net_name, loads in outputs:
            if "." in (unit_of(net_name) or ""):
                cells[name]["unit"] = unit_of(net_name)
                break


def vote(neighbours):
    votes = Counter(insts[other]["unit"] for other in neighbours if other in insts and insts[other]["unit"])
    return votes.most_common(1)[0][0] if votes else None


for basis, find in (
    ("loads", lambda name: vote(load for _, loads in driven.get(name, []) for load in loads)),
    ("drivers", lambda name: vote(read.get(name, []))),
):
    for _ in range(100):
        open_cells = [name for name, inst in cells.items() if inst["unit"] is None]
        found = {name: find(name) for name in open_cells}
        found = {name: unit for name, unit in found.items() if unit}
        if not found:
            break
        for name, unit in found.items():
            cells[name]["unit"] = unit
    print(f"placement_picture: units from {basis}, "
          f"{sum(1 for inst in cells.values() if inst['unit'] is None)} cells left")
print(f"placement_picture: {named} cells named in a unit, "
      f"{sum(1 for inst in cells.values() if inst['unit']) - named} placed in one through their nets")

# Fold small units into their top unit, then small top units together
other_units = "other units"
for fold in (lambda unit: unit.split(".")[0], lambda unit: other_units):
    sizes = Counter(inst["unit"] for inst in cells.values() if inst["unit"])
    for inst in cells.values():
        if inst["unit"] and sizes[inst["unit"]] < min_unit_cells:
            inst["unit"] = fold(inst["unit"])
sizes = Counter(inst["unit"] for inst in cells.values() if inst["unit"])

# Colour the units, top units in the order of the families
colours = {}
spare = iter(spare_colours)
order = list(families)
for unit, _ in sorted(sizes.items(), key=lambda item: (
        order.index(item[0].split(".")[0]) if item[0].split(".")[0] in order else len(order),
        item[0] == other_units, -item[1])):
    family = families.get(unit.split(".")[0], [])
    taken = sum(1 for other in colours if other.split(".")[0] == unit.split(".")[0])
    colours[unit] = family[taken] if taken < len(family) else next(spare, unassigned_colour)

# Find the clock trunk
# Chain buffers are named clktrunk_<gate>_b<branch>_<stage>_buf, and the
# last stage of each branch is its tap. Buffers at the root, the spine, the
# hub and the gates' fans count with the chains as trunk buffers. The other
# clktrunk_ buffers hang below a tap.
chain = re.compile(r"^clktrunk_(.+_b\d+)_(\d+)_buf$")
last_stage = {}
for name in cells:
    match = chain.match(name)
    if match:
        branch, stage = match.group(1), int(match.group(2))
        last_stage[branch] = max(last_stage.get(branch, 0), stage)
roles = {}
for name in cells:
    match = chain.match(name)
    if match:
        roles[name] = "tap" if int(match.group(2)) == last_stage[match.group(1)] else "trunk"
    elif re.match(r"^clktrunk_(root|spine_\d+|hub_\d+)_buf$", name) or (
            re.match(r"^clktrunk_.*_fan_\d+_buf$", name) and not re.search(r"_b\d+_fan_\d+_buf$", name)):
        roles[name] = "trunk"
    elif name.startswith("clktrunk_") and name.endswith("_buf"):
        roles[name] = "below"

# Mark the coarse gates, the gate cells on the spine's and the hub's nets
# The trunk script moves a late gate up one stage, which can take a coarse
# gate from the hub to the spine.
for net_name, driver, loads in nets:
    if re.match(r"^clktrunk_(root|spine_\d+|hub_\d+)_buf$", driver):
        for load in loads:
            if load in cells and "lgcp" in cells[load]["master"]:
                roles[load] = "stand-in" if load == "clktrunk_ungated_gate" else "gate"
trunk_port = None
for net_name, driver, loads in nets:
    if "clktrunk_root_buf" in loads:
        trunk_port = next((port for port, (port_net, _, _) in ports.items() if port_net == net_name), None)
counts = Counter(roles.values())
print(f"placement_picture: clock trunk from port {trunk_port}, {counts['trunk']} trunk buffers, "
      f"{counts['gate']} coarse gates, {counts['tap']} taps, {counts['below']} buffers below the taps")
if not counts["tap"]:
    print("placement_picture: warning, no clock trunk found")


def centre(name):
    if name in ports:
        return ports[name][1:]
    x0, y0, x1, y1 = insts[name]["box"]
    return ((x0 + x1) / 2, (y0 + y1) / 2)


# Collect the wires from each trunk driver to its trunk loads
wires = []
for net_name, driver, loads in nets:
    if driver == "-" and trunk_port and ports[trunk_port][0] == net_name:
        driver = trunk_port
    elif driver not in roles:
        continue
    level = "below" if roles.get(driver) in ("tap", "below") else "trunk"
    for load in loads:
        if load in roles:
            wires.append((level, centre(driver), centre(load)))

# Find the spare islands and the spare clock branches
# With spares=1 the picture draws them in place of the core trunk. A branch
# is every buffer from a spare gate's output down to its flip-flops.
islands = {}
spare_roles = {}
spare_wires = []
used_spares = set()
opened_gates = set()
if spares_mode:
    roles = {}
    wires = []
    for name, inst in cells.items():
        match = re.match(r"^spare_(\d+_\d+)_", name)
        if match:
            x0, y0, x1, y1 = inst["box"]
            old = islands.get(match.group(1), (x0, y0, x1, y1))
            islands[match.group(1)] = (min(old[0], x0), min(old[1], y0), max(old[2], x1), max(old[3], y1))
    loads_of = {}
    for net_name, driver, loads in nets:
        loads_of.setdefault(driver, []).extend(loads)
    for name in cells:
        match = re.match(r"^spare_clkgate_(core|fabric)_\d+$", name)
        if not match:
            continue
        clock = match.group(1)
        spare_roles[name] = f"gate_{clock}"
        stack = [name]
        while stack:
            driver = stack.pop()
            for load in loads_of.get(driver, []):
                if load not in cells:
                    continue
                if cells[load]["master"].startswith("sg13g2_buf_"):
                    spare_roles[load] = f"buffer_{clock}"
                    stack.append(load)
                spare_wires.append((clock, driver, load))
    # Mark a stepping's used spares, listed one a line, and its opened gates,
    # whose tie-high nets have a load
    used_spares = set()
    if used_file:
        with open(used_file) as handle:
            used_spares = {line.strip() for line in handle if line.strip()}
        missing = sorted(name for name in used_spares if name not in cells)
        if missing:
            fail(f"used spares not in the dump: {', '.join(missing[:5])}")
    opened_gates = {re.sub(r"_high$", "", net_name) for net_name, driver, loads in nets
                    if re.match(r"^spare_clkgate_(core|fabric)_\d+_high$", net_name) and loads}
    print(f"placement_picture: {len(used_spares)} used spares, {len(opened_gates)} opened spare gates")
    spare_counts = Counter(spare_roles.values())
    print(f"placement_picture: {len(islands)} spare islands, {spare_counts['gate_core']} + "
          f"{spare_counts['gate_fabric']} spare gates, {spare_counts['buffer_core']} + "
          f"{spare_counts['buffer_fabric']} branch buffers")
    if not spare_counts["gate_core"] and not spare_counts["gate_fabric"]:
        fail("spares=1, but the database has no spare clock gate")

# Size the picture
# Every size below is in microns, from the pixel sizes at this scale.
scale = (die[2] - die[0]) / (width_px - legend_px - 3 * margin_px)


def px(value):
    return value * scale


layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = []


def layer(name, fill, frame=None, hollow=False, frame_width=1):
    index = layout.layer(len(layers) + 1, 0)
    layers.append((index, name, fill, frame or fill, hollow, frame_width))
    return index


def box(index, x0, y0, x1, y1):
    top.shapes(index).insert(db.DBox(x0, y0, x1, y1))


def polygon(index, points):
    top.shapes(index).insert(db.DPolygon([db.DPoint(x, y) for x, y in points]))


def symbol(index, shape, x, y, size):
    half = size / 2
    if shape == "square":
        box(index, x - half, y - half, x + half, y + half)
    elif shape == "diamond":
        polygon(index, [(x - half, y), (x, y + half), (x + half, y), (x, y - half)])
    elif shape == "triangle":
        polygon(index, [(x - half, y - half), (x + half, y - half), (x, y + half)])
    elif shape == "disc":
        polygon(index, [(x + half * math.cos(step * math.pi / 12), y + half * math.sin(step * math.pi / 12))
                        for step in range(24)])


def text(index, string, x, y, height, anchor="left", rotate=False, eraser=None):
    """Text of about the given cap height, anchored at its left or middle."""
    if anchor == "middle":
        shift = text_width(string, height) / 2
        x, y = (x, y - shift) if rotate else (x - shift, y)
    label = db.DText(string, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x, y)))
    label.size = height
    label.halign = db.HAlign.HAlignLeft
    label.valign = db.VAlign.VAlignCenter
    top.shapes(index).insert(label)
    # Cover the dot that the viewer draws at a text's origin
    box(eraser if eraser is not None else white_eraser_layer, x - px(1), y - px(1), x + px(1), y + px(1))


def text_width(string, height):
    # Lower-case names of the outline font run at about this width a letter
    return 0.85 * height * len(string)


# Set up the layers, lowest first
unit_layers = {unit: layer(unit, colour) for unit, colour in colours.items()}
unassigned_layer = layer("unassigned", unassigned_colour)
macro_colour = "#eeeeee"
macro_layer = layer("macros", macro_colour, "#505050", frame_width=2)
core_layer = layer("core", "#000000", "#909090", hollow=True)
die_layer = layer("die", "#000000", "#000000", hollow=True, frame_width=2)
below_wire_layer = layer("below wires", "#303030")
trunk_wire_layer = layer("trunk wires", "#000000")
below_layer = layer("below", "#202020")
trunk_layer = layer("trunk", "#000000", "#ffffff")
tap_layer = layer("taps", "#ffffff", "#000000", frame_width=3)
gate_layer = layer("gates", "#ffe000", "#000000", frame_width=3)
stand_in_layer = layer("stand-in", "#ffffff", "#000000", frame_width=3)
port_layer = layer("port", "#000000", "#ffffff")
island_layer = layer("islands", "#000000", "#000000", hollow=True, frame_width=2)
used_layer = layer("used spares", "#00c000", "#000000", frame_width=2)
opened_layer = layer("opened gates", "#00c000", "#000000", frame_width=3)
obstruction_layer = layer("obstructions", "#ff00ff", "#ff00ff")
spare_colour = {"core": "#1f3fbf", "fabric": "#d62020"}
spare_wire_layers = {clock: layer(f"{clock} spare nets", colour) for clock, colour in spare_colour.items()}
spare_buffer_layers = {clock: layer(f"{clock} spare buffers", colour, "#000000") for clock, colour in spare_colour.items()}
spare_gate_layers = {clock: layer(f"{clock} spare gates", colour, "#000000", frame_width=3)
                     for clock, colour in spare_colour.items()}
text_layer = layer("text", "#000000", frame_width=2)
white_eraser_layer = layer("white eraser", "#ffffff")
macro_eraser_layer = layer("macro eraser", macro_colour)

# Draw the outlines and the cells
box(die_layer, *die)
box(core_layer, *core)
for name, inst in cells.items():
    box(unit_layers[inst["unit"]] if inst["unit"] else unassigned_layer, *inst["box"])

# Draw the macros with their names
# Macros turned on their side get their name turned too.
label_height = px(11)
for name, inst in sorted(macros.items()):
    x0, y0, x1, y1 = inst["box"]
    box(macro_layer, x0, y0, x1, y1)
    label = clean(name)
    upright = y1 - y0 > x1 - x0
    room = (y1 - y0 if upright else x1 - x0) - px(12)
    height = min(label_height, label_height * room / text_width(label, label_height), 0.6 * min(x1 - x0, y1 - y0))
    text(text_layer, label, (x0 + x1) / 2, (y0 + y1) / 2, height, anchor="middle", rotate=upright,
         eraser=macro_eraser_layer)

# Draw the trunk, wires under the symbols
for level, (x0, y0), (x1, y1) in wires:
    index = trunk_wire_layer if level == "trunk" else below_wire_layer
    wire_width = px(2) if level == "trunk" else px(1)
    if (x0, y0) != (x1, y1):
        top.shapes(index).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], wire_width))
shapes = {
    "below": (below_layer, "square", px(4)),
    "trunk": (trunk_layer, "square", px(9)),
    "tap": (tap_layer, "disc", px(13)),
    "gate": (gate_layer, "diamond", px(16)),
    "stand-in": (stand_in_layer, "diamond", px(16)),
}
for role in ("below", "trunk", "tap", "gate", "stand-in"):
    index, shape, size = shapes[role]
    for name, other in roles.items():
        if other == role:
            symbol(index, shape, *centre(name), size)
if trunk_port and not spares_mode:
    symbol(port_layer, "triangle", *centre(trunk_port), px(18))

# Draw the islands and the spare branches
for x0, y0, x1, y1 in islands.values():
    margin = px(4)
    box(island_layer, x0 - margin, y0 - margin, x1 + margin, y1 + margin)
for clock, driver, load in spare_wires:
    (x0, y0), (x1, y1) = centre(driver), centre(load)
    if (x0, y0) != (x1, y1):
        top.shapes(spare_wire_layers[clock]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], px(1.5)))
for name, role in spare_roles.items():
    kind, clock = role.split("_")
    if kind == "buffer":
        symbol(spare_buffer_layers[clock], "square", *centre(name), px(7))
for name, role in spare_roles.items():
    kind, clock = role.split("_")
    if kind == "gate":
        symbol(spare_gate_layers[clock], "diamond", *centre(name), px(16))
        if name in opened_gates:
            symbol(opened_layer, "disc", *centre(name), px(10))
for name in sorted(used_spares):
    symbol(used_layer, "disc", *centre(name), px(12))

# Mark the kept-pin obstructions
# At this scale an obstruction is under a pixel, so each is drawn as a dot
# at its centre.
if spares_mode:
    for _, x0, y0, x1, y1 in obstructions:
        symbol(obstruction_layer, "square", (x0 + x1) / 2, (y0 + y1) / 2, px(3))
    print(f"placement_picture: {len(obstructions)} obstructions")

# Write the title
text(text_layer, f"{title or design + ' placement'}, {source}", die[0], die[3] + px(title_px / 2 + 4), px(16))

# Write the legend
legend_x = die[2] + px(margin_px)
row = px(26)
y = die[3] - px(10)


def heading(string):
    global y
    y -= px(10)
    text(text_layer, string, legend_x, y, px(13))
    y -= row


def note(string):
    global y
    text(text_layer, string, legend_x, y + px(4), px(9))
    y -= px(18)


def entry(string, draw):
    global y
    draw(legend_x + px(12), y)
    text(text_layer, string, legend_x + px(32), y, px(11))
    y -= row


def swatch(index):
    return lambda x, y: box(index, x - px(10), y - px(8), x + px(10), y + px(8))


heading("Standard cells by unit")
note("Unnamed cells take the unit of the nets")
note("they drive, failing that of those they read.")
for unit in colours:
    label = f"{unit}, rest" if "." not in unit and unit != other_units and any(
        other.startswith(unit + ".") for other in colours) else unit
    entry(f"{label} ({sizes[unit]})", swatch(unit_layers[unit]))
unassigned = sum(1 for inst in cells.values() if not inst["unit"])
entry(f"no unit ({unassigned})", swatch(unassigned_layer))
entry(f"SRAM macro ({len(macros)})", swatch(macro_layer))
if spares_mode:
    heading("Spare islands and clock branches")
    entry(f"spare island ({len(islands)})", lambda x, y: box(island_layer, x - px(10), y - px(8), x + px(10), y + px(8)))
    entry(f"kept-pin obstruction ({len(obstructions)})",
          lambda x, y: symbol(obstruction_layer, "square", x, y, px(3)))
    if used_spares or opened_gates:
        entry(f"spare used by the stepping ({len(used_spares)})", lambda x, y: symbol(used_layer, "disc", x, y, px(12)))
        entry(f"spare gate opened ({len(opened_gates)})", lambda x, y: symbol(opened_layer, "disc", x, y, px(10)))
    for clock in ("core", "fabric"):
        entry(f"clk_{clock} spare gate ({spare_counts['gate_' + clock]})",
              lambda x, y, clock=clock: symbol(spare_gate_layers[clock], "diamond", x, y, px(16)))
        entry(f"clk_{clock} branch buffer ({spare_counts['buffer_' + clock]})",
              lambda x, y, clock=clock: symbol(spare_buffer_layers[clock], "square", x, y, px(7)))
        entry(f"clk_{clock} branch net",
              lambda x, y, clock=clock: top.shapes(spare_wire_layers[clock]).insert(
                  db.DPath([db.DPoint(x - px(12), y), db.DPoint(x + px(12), y)], px(1.5))))
if not spares_mode:
    heading("Core clock trunk")
    if trunk_port:
        entry(f"clock port {clean(trunk_port)}", lambda x, y: symbol(port_layer, "triangle", x, y, px(18)))
    for role, string in (
        ("trunk", "trunk buffer"),
        ("gate", "coarse gate"),
        ("stand-in", "stand-in gate (ungated)"),
        ("tap", "tap"),
        ("below", "buffer below a tap"),
    ):
        index, shape, size = shapes[role]
        entry(f"{string} ({counts[role]})",
              lambda x, y, index=index, shape=shape, size=size: symbol(index, shape, x, y, size))
    entry("trunk net", lambda x, y: top.shapes(trunk_wire_layer).insert(
        db.DPath([db.DPoint(x - px(12), y), db.DPoint(x + px(12), y)], px(2))))
    entry("net below a tap", lambda x, y: top.shapes(below_wire_layer).insert(
        db.DPath([db.DPoint(x - px(12), y), db.DPoint(x + px(12), y)], px(1))))
legend_bottom = y

# Render the picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier_levels = 1
view.clear_layers()
for layer_index, name, fill, frame, hollow, frame_width in layers:
    info = layout.get_info(layer_index)
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.name = name
    props.fill_color = int(fill[1:], 16)
    props.frame_color = int(frame[1:], 16)
    props.dither_pattern = 1 if hollow else 0
    props.width = frame_width
    view.insert_layer(view.end_layers(), props)
left = die[0] - px(margin_px)
bottom = min(die[1], legend_bottom) - px(margin_px)
right = left + px(width_px)
upper = die[3] + px(title_px + margin_px / 2)
height_px = round((upper - bottom) / scale)
view.save_image_with_options(png, width_px, height_px, 0, oversampling, 0, db.DBox(left, bottom, right, upper), False)
print(f"placement_picture: wrote {png} ({width_px} x {height_px} px)")
