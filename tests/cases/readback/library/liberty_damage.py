"""Line edits of a timing model for the bad Liberty inputs of the read-back.

The models are written one statement a line, in the form of write_timing_model: `pin("name") {`,
`timing_type : kind;`, `cell_rise(template) {`, `values("a, b", "c, d");`.
"""
import re
import sys


def change_values(pin_name, wanted, change, expected, label):
    """Applies change to every number of the values lines of pin_name whose table or timing type is wanted.
    Copies standard input to standard output and exits with a message unless expected lines were changed."""
    pin = None
    table = None
    timing_type = None
    changed = 0
    for line in sys.stdin:
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            pin = found.group(1)
        found = re.match(r"\s*(\w+)\(", line)
        if found and not line.lstrip().startswith(("values", "index_")):
            table = found.group(1)
        found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if found:
            timing_type = found.group(1)
        if pin == pin_name and (table in wanted or timing_type in wanted) and line.lstrip().startswith("values"):
            line = re.sub(r'"([^"]+)"', lambda row: '"' + ", ".join(
                f"{change(float(number)):.5f}" for number in row.group(1).split(",")) + '"', line)
            changed += 1
        sys.stdout.write(line)
    if changed != expected:
        sys.exit(f"changed {changed} {label} instead of {expected}")


def replace_groups(pattern, replacement, expected, label):
    """Replaces each group whose first line matches pattern, at any depth, by the text of replacement(indent).
    Exits with a message unless expected groups were replaced."""
    depth = 0
    replaced = 0
    for line in sys.stdin:
        if depth == 0 and re.match(pattern, line):
            depth = line.count("{") - line.count("}")
            sys.stdout.write(replacement(line[:len(line) - len(line.lstrip())]))
            replaced += 1
            continue
        if depth > 0:
            depth += line.count("{") - line.count("}")
            continue
        sys.stdout.write(line)
    if replaced != expected:
        sys.exit(f"replaced {replaced} {label} instead of {expected}")
