# The pin scan_out[3] is left out of the abstract.
import re
import sys

source, output = sys.argv[1:3]
text = open(source).read()
text, count = re.subn(r"\n  PIN scan_out\[3\]\n.*?\n  END scan_out\[3\]\n", "\n", text, flags=re.S)
if count != 1:
    sys.exit(f"found {count} pins scan_out[3] in {source}")
open(output, "w").write(text)
