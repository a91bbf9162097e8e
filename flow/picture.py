#!/usr/bin/env python3
"""Layout picture of a checkpoint, one colour for each unit, for the README and the run records."""

import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1:3]

units = ["u_ingress", "u_sequencer", "u_derotator", "u_correlator", "u_realign", "u_rotator",
         "u_combiner", "u_detector", "u_registers", "u_ring_node", "u_passthrough"]
colours = [0x1f77b4, 0xaec7e8, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd,
           0x8c564b, 0xe377c2, 0xbcbd22, 0x17becf, 0x000000]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("cid_top")
layers = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(units)}
other = layout.layer(20, 0)
macro = layout.layer(21, 0)
outline = layout.layer(22, 0)

with open(boxes) as listing:
    for line in listing:
        fields = line.split()
        if fields[0] == "die":
            top.shapes(outline).insert(db.Box(*map(int, fields[1:5])))
            continue
        name, is_block = fields[0], fields[1] == "1"
        box = db.Box(*map(int, fields[2:6]))
        if is_block:
            top.shapes(macro).insert(box)
            continue
        unit = name.split(".")[0]
        top.shapes(layers.get(unit, other)).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()

def show(layer_index, colour, solid=True):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer_index}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if solid else 1
    view.insert_layer(view.end_layers(), properties)

show(22, 0x000000, solid=False)
show(21, 0x808080)
show(20, 0xc0c0c0)
for index, unit in enumerate(units):
    show(index + 1, colours[index])
view.max_hier()
view.zoom_fit()
view.save_image(picture, 800, 520)
