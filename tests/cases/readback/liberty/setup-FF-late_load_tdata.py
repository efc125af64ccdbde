import re
import sys

# Setup constraints of load_tdata[5] 200 ps later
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
    if pin == "load_tdata[5]" and timing_type == "setup_rising" and line.lstrip().startswith("values"):
        value = re.search(r'"([^"]+)"', line).group(1)
        line = line.replace(value, f"{float(value) + 200:.5f}")
        shifted += 1
    sys.stdout.write(line)
if shifted != 2:
    sys.exit(f"shifted {shifted} setup constraints of load_tdata[5] instead of 2")
