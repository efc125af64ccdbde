# The output cap_tvalid is declared as an input.
import re
import sys

source, output = sys.argv[1:3]
text = open(source).read()
text, count = re.subn(r"\boutput cap_tvalid;", "input cap_tvalid;", text)
if count != 1:
    sys.exit(f"found {count} declarations of cap_tvalid in {source}")
open(output, "w").write(text)
