#!/usr/bin/env python3
# ===========================================================================
# handoff_gds_pin_moved.py
# GDS with ring_out[0] one track along its edge
# ===========================================================================

# fails: pin-shapes ring_out\[0\] on M[0-9]: LEF and GDS differ

import os
import sys

import klayout.db as db

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "handoff"))
import spoil

views, out, level = sys.argv[1:4]
spoil.copy_views(views, out)

# The label and its pin shape move together, across the pin's short side.
# The kit draws pin shapes on datatype 251 of the label's layer.
path = os.path.join(out, level + ".gds")
layout = db.Layout()
layout.read(path)
cell = layout.cell(level)
moved = 0
for label_index in layout.layer_indexes():
    info = layout.get_info(label_index)
    for text in list(cell.shapes(label_index).each(db.Shapes.STexts)):
        if text.text_string != "ring_out[0]":
            continue
        pin_index = layout.find_layer(info.layer, 251)
        point = text.text.trans.disp
        for shape in list(cell.shapes(pin_index).each()):
            box = shape.bbox()
            if box.contains(db.Point(point.x, point.y)):
                step = round(0.048 / layout.dbu)
                move = db.Trans(0, step) if box.width() > box.height() else db.Trans(step, 0)
                shape.transform(move)
                text.transform(move)
                moved += 1
if moved != 1:
    raise spoil.SpoilError("%d pin shapes of ring_out[0] moved" % moved)
os.remove(path)
layout.write(path)
