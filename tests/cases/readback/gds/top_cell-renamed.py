# The top cell is renamed, as a stream written with a wrapper name would be.
import sys

import klayout.db as kdb

source, output = sys.argv[1:3]
layout = kdb.Layout()
layout.read(source)
top = layout.cell("pavia_efe")
if top is None:
    sys.exit(f"no cell pavia_efe in {source}")
top.name = "pavia_efe_top"
layout.write(output)
