# An M9 rectangle in the top cell reaches 1 um past the east edge of the die.
import sys

import klayout.db as kdb

source, output = sys.argv[1:3]
layout = kdb.Layout()
layout.read(source)
top = layout.cell("pavia_efe")
if top is None:
    sys.exit(f"no cell pavia_efe in {source}")
east = top.dbbox().right
top.shapes(layout.layer(90, 0)).insert(kdb.DBox(east - 2, 50, east + 1, 52))
layout.write(output)
