import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "library"))
from liberty_damage import replace_groups  # noqa: E402

# Pin group of res_tready left out of the late model
replace_groups(r'\s*pin\("res_tready"\)', lambda indent: "", 1, "pin groups of res_tready")
