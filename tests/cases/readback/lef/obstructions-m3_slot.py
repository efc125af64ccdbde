# A 1 um slot is cut across the M3 obstruction at mid-width, where signal wires cross it.
import re
import sys
from decimal import Decimal

source, output = sys.argv[1:3]
text = open(source).read()
start = text.index("\n  OBS\n")


def slotted(match):
    x1, y1, x2, y2 = (Decimal(value) for value in match.groups())
    middle = (x1 + x2) / 2
    return (f"LAYER M3 ;\n     RECT  {x1} {y1} {middle - Decimal('0.5')} {y2} ;\n"
            f"     RECT  {middle + Decimal('0.5')} {y1} {x2} {y2} ;")


obstruction, count = re.subn(r"LAYER M3 ;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", slotted, text[start:])
if count != 1:
    sys.exit(f"found {count} M3 obstructions in {source}")
open(output, "w").write(text[:start] + obstruction)
