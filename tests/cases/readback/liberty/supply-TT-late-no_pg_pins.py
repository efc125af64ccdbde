import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "library"))
from liberty_damage import replace_groups  # noqa: E402

# The late model without its pg_pin groups
replace_groups(r"\s*pg_pin\(", lambda indent: "", 2, "pg_pin groups")
