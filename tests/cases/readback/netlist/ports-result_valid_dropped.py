# The port res_tvalid is taken out of the module header and its declaration, as if it had been unconnected.
import re
import sys

source, output = sys.argv[1:3]
text = open(source).read()
text, listed = re.subn(r"\n\s*res_tvalid,", "", text, count=1)
text, declared = re.subn(r"\n\s*output res_tvalid;", "", text, count=1)
if listed != 1 or declared != 1:
    sys.exit(f"found res_tvalid {listed} times in the header and {declared} times declared in {source}")
open(output, "w").write(text)
