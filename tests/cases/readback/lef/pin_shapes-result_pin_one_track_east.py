# The pin of res_tdata[1] moves one 0.216 um track east and keeps its layer and size.
import re
import sys
from decimal import Decimal

source, output = sys.argv[1:3]
text = open(source).read()
pin = re.search(r"\n  PIN res_tdata\[1\]\n.*?\n  END res_tdata\[1\]\n", text, flags=re.S)
if not pin:
    sys.exit(f"no pin res_tdata[1] in {source}")


def shifted(match):
    x1, y1, x2, y2 = (Decimal(value) for value in match.groups())
    step = Decimal("0.216")
    return f"RECT  {x1 + step} {y1} {x2 + step} {y2} ;"


block, count = re.subn(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", shifted, pin.group())
if count == 0:
    sys.exit("pin res_tdata[1] has no RECT")
open(output, "w").write(text[:pin.start()] + block + text[pin.end():])
