# The label of the M4 pin apb_psel moves to the M5 label layer (50/2), at the same place.
import sys

import klayout.db as kdb

source, output = sys.argv[1:3]
layout = kdb.Layout()
layout.read(source)
top = layout.cell("pavia_efe")
m4_labels = top.shapes(layout.layer(40, 2))
moved = [shape for shape in m4_labels.each(kdb.Shapes.STexts) if shape.text_string == "apb_psel"]
if len(moved) != 1:
    sys.exit(f"found {len(moved)} M4 labels apb_psel in {source}")
top.shapes(layout.layer(50, 2)).insert(moved[0].text)
m4_labels.erase(moved[0])
layout.write(output)
