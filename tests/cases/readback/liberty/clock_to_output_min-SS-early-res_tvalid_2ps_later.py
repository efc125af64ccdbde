import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "library"))
from liberty_damage import change_values  # noqa: E402

# Clock-to-output tables of res_tvalid 2 ps later in the early model: optimistic for hold at the chip
change_values("res_tvalid", ("cell_rise", "cell_fall"), lambda value: value + 2, 2, "tables of res_tvalid")
