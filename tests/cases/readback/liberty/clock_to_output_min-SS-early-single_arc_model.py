import os
import sys

# The early view replaced by the single-arc model that write_timing_model gives (the form of release 1.1.1's
# models): one clock-to-output arc an edge, the late one, without the derates. Its file is named by SKELETON.
sys.stdin.read()
try:
    with open(os.environ["SKELETON"]) as source:
        text = source.read()
except (KeyError, OSError) as error:
    sys.exit(f"no skeleton model: {error}")
if "rising_edge" not in text:
    sys.exit("the skeleton has no clock-to-output arc")
sys.stdout.write(text)
