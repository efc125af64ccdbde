import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "library"))
from liberty_damage import change_values  # noqa: E402

# Hold constraints of cap_tready 150 ps earlier in the early model, which serves hold
change_values("cap_tready", ("hold_rising",), lambda value: value - 150, 2, "hold constraints of cap_tready")
