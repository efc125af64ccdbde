# The macro grows by one 0.27 um row, so it no longer matches the die.
import re
import sys
from decimal import Decimal

source, output = sys.argv[1:3]
text = open(source).read()


def taller(match):
    return f"SIZE {match.group(1)} BY {Decimal(match.group(2)) + Decimal('0.27')} ;"


text, count = re.subn(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", taller, text)
if count != 1:
    sys.exit(f"found {count} SIZE statements in {source}")
open(output, "w").write(text)
