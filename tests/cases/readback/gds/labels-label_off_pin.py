# The label of res_tvalid moves 2 um north, off its pin and into the die.
import sys

import klayout.db as kdb

source, output = sys.argv[1:3]
layout = kdb.Layout()
layout.read(source)
top = layout.cell("pavia_efe")
labels = top.shapes(layout.layer(50, 2))
moved = [shape for shape in labels.each(kdb.Shapes.STexts) if shape.text_string == "res_tvalid"]
if len(moved) != 1:
    sys.exit(f"found {len(moved)} M5 labels res_tvalid in {source}")
moved[0].transform(kdb.DTrans(kdb.DVector(0, 2)))
layout.write(output)
