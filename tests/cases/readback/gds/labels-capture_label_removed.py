# The label of cap_tdata[17] is deleted from the top cell.
import sys

import klayout.db as kdb

source, output = sys.argv[1:3]
layout = kdb.Layout()
layout.read(source)
top = layout.cell("pavia_efe")
removed = 0
for index in layout.layer_indexes():
    shapes = top.shapes(index)
    for shape in list(shapes.each(kdb.Shapes.STexts)):
        if shape.text_string == "cap_tdata[17]":
            shapes.erase(shape)
            removed += 1
if removed != 1:
    sys.exit(f"found {removed} labels cap_tdata[17] in {source}")
layout.write(output)
