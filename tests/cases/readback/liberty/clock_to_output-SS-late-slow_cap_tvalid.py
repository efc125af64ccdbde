import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "library"))
from liberty_damage import change_values  # noqa: E402

# Clock-to-output tables of cap_tvalid scaled by 1.5 in the late model
change_values("cap_tvalid", ("cell_rise", "cell_fall"), lambda value: 1.5 * value, 2, "tables of cap_tvalid")
