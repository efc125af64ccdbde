# The obstruction on M7 is left out, so the routed M7 wires are open to the chip's router.
import re
import sys

source, output = sys.argv[1:3]
text = open(source).read()
start = text.index("\n  OBS\n")
obstruction, count = re.subn(r"\n\s*LAYER M7 ;(\s*RECT[^;]*;)+", "", text[start:])
if count != 1:
    sys.exit(f"found {count} M7 obstructions in {source}")
open(output, "w").write(text[:start] + obstruction)
