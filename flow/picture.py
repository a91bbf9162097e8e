#!/usr/bin/env python3
"""Layout picture of a checkpoint, one colour for each unit, for the README and the run records."""

import os
import re
import sys
from collections import Counter, defaultdict, deque

import klayout.db as db
import klayout.lay as lay

boxes, picture, *rtl_files = sys.argv[1:]

UNITS = ["u_ingress", "u_sequencer", "u_derotator", "u_correlator", "u_realign", "u_rotator",
         "u_combiner", "u_detector", "u_registers", "u_ring_node", "u_passthrough"]
COLOURS = {"u_ingress": 0x1f77b4, "u_sequencer": 0x9ecae1, "u_derotator": 0xff7f0e, "u_correlator": 0x2ca02c,
           "u_realign": 0xd62728, "u_rotator": 0x9467bd, "u_combiner": 0x8c564b, "u_detector": 0xe377c2,
           "u_registers": 0xbcbd22, "u_ring_node": 0x17becf, "u_passthrough": 0x98df8a,
           "clock tree": 0x000000, "physical": 0xe0c890, "spare": 0xff00ff, "unassigned": 0xc8c8c8}
SRAM_COLOUR = 0x505050
TRACE_LIMIT = 2000


def unit_of(instance):
    first = instance.split(".")[0]
    for unit in UNITS:
        if first == unit or first.startswith(unit + "_"):
            return unit
    return None


# Registers on a unit's output ports
# Flattening names such a register after the top-level net it drives, so the net is looked up in the top
# module's port maps to find the unit that owns it.
outputs = {}
bodies = {}
for path in rtl_files:
    with open(path) as source:
        text = source.read()
    for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
        bodies[module] = body
        outputs[module] = set(re.findall(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:signed\s+)?(?:\[[^\]]*\]\s*)*(\w+)",
                                         body))
instance_pattern = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\((.*?)\);", re.S | re.M)
net_units = {}
for module, body in bodies.items():
    for child, instance, connections in instance_pattern.findall(body):
        unit = unit_of(instance)
        if child not in outputs or unit is None:
            continue
        for port, net in re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\)", connections):
            if port in outputs[child]:
                net_units[net] = unit

# Instances

names, kinds, shapes, driven, read, clocked = [], [], [], [], [], []
die = None
with open(boxes) as listing:
    for line in listing:
        fields = line.split()
        if fields[0] == "die":
            die = db.Box(*map(int, fields[1:5]))
            continue
        name, master, master_type = fields[:3]
        names.append(name)
        shapes.append(db.Box(*map(int, fields[3:7])))
        driven.append([] if fields[7] == "-" else fields[7].split(","))
        read.append([] if fields[8] == "-" else fields[8].split(","))
        clocked.append([] if fields[9] == "-" else fields[9].split(","))
        if master_type == "BLOCK":
            kinds.append("sram")
        elif name.startswith("spare_"):
            kinds.append("spare")
        elif master_type == "CORE_ANTENNACELL" or master_type.startswith("CORE_TIE") or "__conb_" in master:
            kinds.append("physical")
        elif clocked[-1]:
            kinds.append("register")
        else:
            kinds.append("logic")
count = len(names)

readers = defaultdict(list)
drivers = defaultdict(list)
for cell in range(count):
    for net in driven[cell]:
        drivers[net].append(cell)
    for net in read[cell] + clocked[cell]:
        readers[net].append(cell)

# Clock tree

# Logic that drives nothing but clock pins is clock tree, walked back from the registers' clock nets. Clock
# gates have a clock pin themselves and stay with their unit. A second walk forward from the clock nets picks
# up the buffers that the repair steps left without readers.
clock_nets = {net for cell in range(count) for net in clocked[cell]}
pending = deque(clock_nets)
while pending:
    net = pending.popleft()
    for cell in drivers[net]:
        if kinds[cell] == "logic" and all(output in clock_nets for output in driven[cell]):
            kinds[cell] = "clock tree"
            for source in read[cell]:
                if source not in clock_nets:
                    clock_nets.add(source)
                    pending.append(source)
pending = deque(clock_nets)
while pending:
    net = pending.popleft()
    for cell in readers[net]:
        if kinds[cell] == "logic" and all(source in clock_nets for source in read[cell]):
            kinds[cell] = "clock tree"
            pending.extend(output for output in driven[cell] if output not in clock_nets)
            clock_nets.update(driven[cell])

# Units by name

units = [None] * count
for cell in range(count):
    if kinds[cell] in ("logic", "register", "sram"):
        units[cell] = unit_of(names[cell]) or net_units.get(re.match(r"\w*", names[cell]).group())
named = sum(1 for cell in range(count) if kinds[cell] == "register" and units[cell])
print(f"picture: {named} registers named after their unit")


# Units by tracing

def traced_unit(start, neighbours):
    found = Counter()
    seen = {start}
    queue = deque([start])
    while queue and (len(seen) < TRACE_LIMIT or not found):
        for cell in neighbours(queue.popleft()):
            if cell in seen:
                continue
            seen.add(cell)
            if kinds[cell] in ("register", "sram"):
                if units[cell]:
                    found[units[cell]] += 1
            elif kinds[cell] == "logic":
                queue.append(cell)
    return found.most_common(1)[0][0] if found else None


def fanout(cell):
    return [reader for net in driven[cell] for reader in readers[net]]


def fanin(cell):
    return [driver for net in read[cell] for driver in drivers[net]]


# Logic takes the unit of most registers it feeds, counted over the first TRACE_LIMIT cells of its fanout, or
# further if none has turned up by then. What feeds no unit's register, such as the logic before an output
# port or an SRAM outside the units, takes the unit of most registers feeding it instead.
unnamed = [cell for cell in range(count) if kinds[cell] in ("logic", "register") and units[cell] is None]
forward = {cell: traced_unit(cell, fanout) for cell in unnamed}
backward = {cell: traced_unit(cell, fanin) for cell in unnamed if forward[cell] is None}
for cell in unnamed:
    units[cell] = forward[cell] or backward.get(cell)
print(f"picture: {sum(1 for unit in forward.values() if unit)} cells traced forward, "
      f"{sum(1 for unit in backward.values() if unit)} backward")

# Categories and grey share

categories = [units[cell] if kinds[cell] in ("logic", "register") else kinds[cell] for cell in range(count)]
categories = [category or "unassigned" for category in categories]
tally = Counter(categories)
logic_cells = sum(1 for kind in kinds if kind in ("logic", "register"))
print(f"picture: {tally['unassigned']} of {logic_cells} logic and register cells unassigned "
      f"({100 * tally['unassigned'] / logic_cells:.2f} %)")
for category, cells in tally.most_common():
    print(f"  {category:16} {cells}")

# Shapes

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(os.environ.get("LEVEL") or "cid_top")
legend = [category for category in COLOURS if tally[category]]
layers = {category: layout.layer(index + 1, 0) for index, category in enumerate(legend + ["sram"])}
outline = layout.layer(100, 0)
dark_text = layout.layer(101, 0)
light_text = layout.layer(102, 0)

top.shapes(outline).insert(die)
for cell in range(count):
    top.shapes(layers[categories[cell]]).insert(shapes[cell])
    if kinds[cell] == "sram":
        centre = shapes[cell].center()
        label = db.Text(names[cell].split(".")[0], db.Trans(centre.x, centre.y))
        label.halign, label.valign = db.HAlign.HAlignCenter, db.VAlign.VAlignCenter
        top.shapes(light_text).insert(label)

# Legend
# The legend sits right of the die, one row per colour over the die's height, SRAMs last.
pitch = die.height() // len(legend + ["sram"])
square = pitch // 2
left = die.right + die.width() // 25
for row, category in enumerate(legend + ["sram"]):
    bottom = die.top - (row + 1) * pitch + (pitch - square) // 2
    top.shapes(layers[category]).insert(db.Box(left, bottom, left + square, bottom + square))
    label = f"SRAM  {tally[category]}" if category == "sram" else f"{category}  {tally[category]}"
    text = db.Text(label, db.Trans(left + square + square // 2, bottom + square // 2))
    text.valign = db.VAlign.VAlignCenter
    top.shapes(dark_text).insert(text)

# Picture

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()


def show(layer, colour, solid=True):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if solid else 1
    view.insert_layer(view.end_layers(), properties)


# Layers further down the list are drawn on top.
show(outline, 0x000000, solid=False)
show(layers["sram"], SRAM_COLOUR)
for category in legend:
    show(layers[category], COLOURS[category])
show(dark_text, 0x000000)
show(light_text, 0xffffff)
view.max_hier()
margin = die.width() // 60
frame = db.Box(die.left - margin, die.bottom - margin, die.right + die.width() // 3, die.top + margin)
view.zoom_box(frame.to_dtype(layout.dbu))
view.save_image(picture, 1000, 500)
