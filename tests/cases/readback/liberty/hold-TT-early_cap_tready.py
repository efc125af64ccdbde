import re
import sys

# Hold constraints of cap_tready 150 ps earlier
pin = None
timing_type = None
shifted = 0
for line in sys.stdin:
    found = re.match(r'\s*pin\("([^"]+)"\)', line)
    if found:
        pin = found.group(1)
    found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
    if found:
        timing_type = found.group(1)
    if pin == "cap_tready" and timing_type == "hold_rising" and line.lstrip().startswith("values"):
        value = re.search(r'"([^"]+)"', line).group(1)
        line = line.replace(value, f"{float(value) - 150:.5f}")
        shifted += 1
    sys.stdout.write(line)
if shifted != 2:
    sys.exit(f"shifted {shifted} hold constraints of cap_tready instead of 2")
