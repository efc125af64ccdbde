# A stray cell with one M1 shape is left uninstantiated, so the stream has two top cells.
import sys

import klayout.db as kdb

source, output = sys.argv[1:3]
layout = kdb.Layout()
layout.read(source)
stray = layout.create_cell("pavia_efe_fill")
stray.shapes(layout.layer(19, 0)).insert(kdb.DBox(0, 0, 1, 1))
layout.write(output)
