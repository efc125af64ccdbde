# The load_tdata bus loses its top bit.
import re
import sys

source, output = sys.argv[1:3]
text = open(source).read()
text, count = re.subn(r"\binput \[63:0\] load_tdata;", "input [62:0] load_tdata;", text)
if count != 1:
    sys.exit(f"found {count} declarations of load_tdata in {source}")
open(output, "w").write(text)
