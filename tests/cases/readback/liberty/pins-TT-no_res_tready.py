import re
import sys

# Pin group of res_tready left out
depth = 0
removed = 0
for line in sys.stdin:
    if depth == 0 and re.match(r'\s*pin\("res_tready"\)', line):
        depth = line.count("{") - line.count("}")
        removed += 1
        continue
    if depth > 0:
        depth += line.count("{") - line.count("}")
        continue
    sys.stdout.write(line)
if removed != 1:
    sys.exit("no pin res_tready")
