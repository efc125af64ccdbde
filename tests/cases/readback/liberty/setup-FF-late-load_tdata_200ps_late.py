import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "library"))
from liberty_damage import change_values  # noqa: E402

# Setup constraints of load_tdata[5] 200 ps later in the late model, which serves setup
change_values("load_tdata[5]", ("setup_rising",), lambda value: value + 200, 2, "setup constraints of load_tdata[5]")
