import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "library"))
from liberty_damage import replace_groups  # noqa: E402

# The early model's VDD written as a plain input pin instead of a pg_pin group
replace_groups(r"\s*pg_pin\(VDD\)", lambda indent: f'{indent}pin("VDD") {{\n{indent}  direction : input;\n'
               f"{indent}  capacitance : 0.0000;\n{indent}}}\n", 1, "VDD pg_pin groups")
