import re
import sys

# Clock-to-output tables of cap_tvalid scaled by 1.5
pin = None
table = None
scaled = 0
for line in sys.stdin:
    found = re.match(r'\s*pin\("([^"]+)"\)', line)
    if found:
        pin = found.group(1)
    found = re.match(r"\s*(\w+)\(", line)
    if found and not line.lstrip().startswith(("values", "index_")):
        table = found.group(1)
    if pin == "cap_tvalid" and table in ("cell_rise", "cell_fall") and line.lstrip().startswith("values"):
        values = re.search(r'"([^"]+)"', line).group(1)
        line = line.replace(values, ",".join(f"{1.5 * float(number):.5f}" for number in values.split(",")))
        scaled += 1
    sys.stdout.write(line)
if scaled != 2:
    sys.exit(f"scaled {scaled} tables of cap_tvalid instead of 2")
