#!/usr/bin/env python3
"""Write a copy of a GDS with one wire of the top cell moved by one grid step."""
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
for layer in layout.layer_indexes():
    shapes = top.shapes(layer)
    for shape in shapes.each():
        if shape.is_path() or shape.is_box() or shape.is_polygon():
            shape.transform(db.Trans(1, 0))
            layout.write(sys.argv[2])
            sys.exit(0)
sys.exit("no shape in the top cell")
