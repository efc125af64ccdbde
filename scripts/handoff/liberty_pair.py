#!/usr/bin/env python3
"""Early and late timing models of the block at one corner.

    liberty_pair.py grid SKELETON
        prints the measuring grid that flow/handoff_arcs.tcl reads: the clock-slew index, the clock ports, the
        inputs with check arcs and each output's load index, all taken from the skeleton.
    liberty_pair.py write --skeleton SKELETON --arcs ARCS --early EARLY --late LATE --source TEXT
        writes the two models.

The skeleton is what OpenSTA's write_timing_model gives for the block: one clock-to-output arc an edge, the late
one, and every arc computed without the constraints' derates. It is used for the model's pins, their directions
and capacitances, the bus types, the area and the list of arcs. Every number of an arc is replaced by the block's
own figure measured by flow/handoff_arcs.tcl with the constraints' on-chip variation in place:

* clock-to-output: the late model holds the latest arrival and slowest transition at each output, the early model
  the earliest arrival and fastest transition, as tables over the clock pin's transition and the output's load;
* setup and hold: the block's worst requirement over every register that the input reaches, in both models, as a
  table over the clock pin's transition (the data input's own transition is the constraints' ideal one);
* clock tree paths: the smallest early and the largest late insertion delay to the registers, in both models.

Both models carry the supply pins as pg_pin groups with the corner's voltage_map. A skeleton arc without a
measurement, a measurement without a skeleton arc, or an arc kind that this script does not know is an error.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "readback"))
from views import ViewError, read_liberty_groups  # noqa: E402

# CLOCK-SLEW INDEX
# 0 ps, the ideal clock port of the block's constraints, under which the read-back times the models, and the
# kit's own transition index of 5 to 320 ps.
CLOCK_SLEWS = [0.0, 5.0, 10.0, 20.0, 40.0, 80.0, 160.0, 320.0]

CHECK_TYPES = {"setup_rising": ("setup", "rise"), "hold_rising": ("hold", "rise"),
               "setup_falling": ("setup", "fall"), "hold_falling": ("hold", "fall")}
TREE_TYPES = {"min_clock_tree_path": "min", "max_clock_tree_path": "max"}
OUTPUT_TYPES = {"rising_edge": "rise"}


class PairError(Exception):
    pass


def groups(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def name_of(group):
    return group["names"][0] if group["names"] else ""


def numbers(text):
    try:
        return [float(part) for part in text.replace(",", " ").split()]
    except ValueError:
        raise PairError(f"not a list of numbers: {text!r}") from None


def pins(cell):
    """Every pin group of a cell, bus members included, in the file's order."""
    found = []
    for group in cell["groups"]:
        if group["type"] == "pin":
            found.append(group)
        elif group["type"] == "bus":
            found += groups(group, "pin")
    return found


def read_skeleton(file_name):
    top = read_liberty_groups(file_name)
    libraries = groups(top, "library")
    if len(libraries) != 1:
        raise PairError(f"{file_name}: {len(libraries)} library groups")
    cells = groups(libraries[0], "cell")
    if len(cells) != 1:
        raise PairError(f"{file_name}: {len(cells)} cells")
    return libraries[0], cells[0]


def skeleton_arcs(cell):
    """Each pin's arcs as (pin name, kind, details)."""
    arcs = []
    for pin in pins(cell):
        for timing in groups(pin, "timing"):
            timing_type = timing["attributes"].get("timing_type")
            related = timing["attributes"].get("related_pin")
            if timing_type in TREE_TYPES:
                arcs.append((name_of(pin), "tree", (TREE_TYPES[timing_type],)))
            elif timing_type in CHECK_TYPES:
                role, edge = CHECK_TYPES[timing_type]
                edges = tuple(data_edge for data_edge in ("rise", "fall") if groups(timing, f"{data_edge}_constraint"))
                if not edges:
                    raise PairError(f"pin {name_of(pin)}: {timing_type} arc without a constraint table")
                arcs.append((name_of(pin), "check", (role, related, edge, edges)))
            elif timing_type in OUTPUT_TYPES:
                arcs.append((name_of(pin), "output", (related, OUTPUT_TYPES[timing_type], load_index(pin, timing))))
            else:
                raise PairError(f"pin {name_of(pin)}: arc {timing_type or 'combinational'} from {related} is not "
                                "handled")
    return arcs


def load_index(pin, timing):
    indices = []
    for table in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
        found = groups(timing, table)
        if len(found) != 1:
            raise PairError(f"pin {name_of(pin)}: {len(found)} {table} tables")
        index = found[0]["complex"].get("index_1", [])
        if len(index) != 1 or len(index[0]) != 1:
            raise PairError(f"pin {name_of(pin)}: {table} has no load index")
        indices.append(numbers(index[0][0]))
    if any(index != indices[0] for index in indices):
        raise PairError(f"pin {name_of(pin)}: the tables have different load indices")
    return indices[0]


def grid(args):
    _, cell = read_skeleton(args.skeleton)
    print("slew\t" + " ".join(f"{value:g}" for value in CLOCK_SLEWS))
    clocks = []
    checks = []
    outputs = {}
    for pin, kind, details in skeleton_arcs(cell):
        if kind == "tree" and pin not in clocks:
            clocks.append(pin)
        elif kind == "check" and pin not in checks:
            checks.append(pin)
        elif kind == "output":
            related, edge, loads = details
            if pin in outputs:
                raise PairError(f"output {pin} has arcs from two clock edges or pins")
            outputs[pin] = (related, loads)
    for name in clocks:
        print(f"clock\t{name}")
    for name in checks:
        print(f"check\t{name}")
    for name, (related, index) in outputs.items():
        print(f"output\t{name}\t{related}\t" + " ".join(f"{value:g}" for value in index))
    return 0


def read_arcs(file_name):
    """The measurements of flow/handoff_arcs.tcl."""
    supplies = []
    trees = {}
    checks = defaultdict(dict)
    outputs = defaultdict(dict)
    slews = None
    with open(file_name) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "slew" and len(fields) == 2:
                    slews = [float(value) for value in fields[1].split()]
                elif fields[0] == "supply" and len(fields) == 3 and fields[2] in ("power", "ground"):
                    supplies.append((fields[1], fields[2]))
                elif fields[0] == "tree" and len(fields) == 5:
                    trees[(fields[1], fields[2], fields[3])] = float(fields[4])
                elif fields[0] == "check" and len(fields) == 8:
                    port, role, data_edge, clock, clock_edge, slew, value = fields[1:]
                    checks[(port, role, clock, clock_edge)][(data_edge, int(slew))] = float(value)
                elif fields[0] == "output" and len(fields) == 8:
                    port, edge, side, slew, load, arrival, transition = fields[1:]
                    outputs[(port, side)][(edge, int(slew), int(load))] = (float(arrival), float(transition))
                elif fields[0] == "end" and len(fields) == 1:
                    return slews, supplies, trees, checks, outputs
                else:
                    raise ValueError
            except ValueError:
                raise PairError(f"{file_name}:{number}: unparsed line {line.strip()!r}") from None
    raise PairError(f"{file_name}: no end line, the measuring session did not finish")


def quoted(values):
    return '"' + ", ".join(f"{value:.5f}" for value in values) + '"'


class Writer:
    def __init__(self):
        self.lines = []

    def __call__(self, depth, text):
        # Groups and complex attributes are written as `name(args)`, the form of write_timing_model.
        self.lines.append("  " * depth + re.sub(r"^(\w+) \(", r"\1(", text))

    def text(self):
        return "\n".join(self.lines) + "\n"


UNIT_ATTRIBUTES = ("time_unit", "current_unit", "pulling_resistance_unit", "voltage_unit", "leakage_power_unit")


def write_model(side, args, library, cell, arcs, measured, templates):
    slews, supplies, trees, checks, outputs = measured
    out = Writer()
    out(0, "/*")
    for line in args.source.split("\\n"):
        out(0, f" * {line}")
    use = "setup (read_liberty -max)" if side == "late" else "hold (read_liberty -min)"
    out(0, f" * The {side} model, which serves {use}.")
    out(0, " * Generated by scripts/handoff/liberty_pair.py from the block's own timing; do not edit. Its arcs hold the")
    out(0, " * block's on-chip variation, so the chip times this cell with a derate of 1.0.")
    out(0, " */")
    out(0, f"library ({name_of(library)}_{side}) {{")
    out(1, f'comment : "pavia_efe {side} timing model, generated by scripts/handoff/liberty_pair.py";')
    for name, value in library["attributes"].items():
        if name == "comment":
            continue
        out(1, f'{name} : "{value}";' if name in UNIT_ATTRIBUTES else f"{name} : {value};")
    for name, uses in library["complex"].items():
        for arguments in uses:
            out(1, f"{name} ({', '.join(arguments)});")
    voltage = float(library["attributes"]["nom_voltage"])
    for supply, kind in supplies:
        out(1, f"voltage_map ({supply}, {voltage if kind == 'power' else 0.0:g});")
    for template, (variables, indices) in templates.items():
        out(1, f"lu_table_template ({template}) {{")
        for number, variable in enumerate(variables, 1):
            out(2, f"variable_{number} : {variable};")
        for number, index in enumerate(indices, 1):
            out(2, f"index_{number} ({quoted(index)});")
        out(1, "}")
    for group in groups(library, "type"):
        out(1, f"type ({name_of(group)}) {{")
        for name, value in group["attributes"].items():
            out(2, f"{name} : {value};")
        out(1, "}")
    out(1, f'cell ("{name_of(cell)}") {{')
    out(2, f"area : {float(cell['attributes']['area']):g};")
    out(2, "is_macro_cell : true;")
    for supply, kind in supplies:
        out(2, f"pg_pin ({supply}) {{")
        out(3, f"voltage_name : {supply};")
        out(3, f"pg_type : primary_{kind};")
        out(2, "}")
    power = [supply for supply, kind in supplies if kind == "power"]
    ground = [supply for supply, kind in supplies if kind == "ground"]

    arcs_of = defaultdict(list)
    for pin, kind, details in arcs:
        arcs_of[pin].append((kind, details))

    def write_pin(pin, depth):
        name = name_of(pin)
        attributes = pin["attributes"]
        out(depth, f'pin ("{name}") {{')
        out(depth + 1, f"direction : {attributes['direction']};")
        if attributes.get("clock") == "true":
            out(depth + 1, "clock : true;")
        # An input keeps the skeleton's capacitance, the load of the block's net on the chip's driver. An output
        # gets none: the block's own wire from its driver to the pin is inside the clock-to-output tables, which
        # are indexed by the load outside the pin, and a pin capacitance would count that wire a second time.
        capacitance = float(attributes.get("capacitance", 0)) if attributes["direction"] == "input" else 0.0
        out(depth + 1, f"capacitance : {capacitance:.4f};")
        if power:
            out(depth + 1, f"related_power_pin : {power[0]};")
        if ground:
            out(depth + 1, f"related_ground_pin : {ground[0]};")
        for kind, details in arcs_of[name]:
            out(depth + 1, "timing () {")
            if kind == "tree":
                (min_max,) = details
                out(depth + 2, "timing_sense : positive_unate;")
                out(depth + 2, f"timing_type : {min_max}_clock_tree_path;")
                for edge in ("rise", "fall"):
                    out(depth + 2, f"cell_{edge} (scalar) {{")
                    out(depth + 3, f"values ({quoted([trees[(name, edge, min_max)]])});")
                    out(depth + 2, "}")
            elif kind == "check":
                role, related, clock_edge, edges = details
                out(depth + 2, f'related_pin : "{related}";')
                out(depth + 2, f"timing_type : {role}_{'rising' if clock_edge == 'rise' else 'falling'};")
                values = checks[(name, role, related, clock_edge)]
                for edge in edges:
                    row = [values[(edge, index)] for index in range(len(slews))]
                    out(depth + 2, f"{edge}_constraint (clock_check) {{")
                    out(depth + 3, f"index_1 ({quoted(slews)});")
                    out(depth + 3, f"values ({quoted(row)});")
                    out(depth + 2, "}")
            else:
                related, _clock_edge, loads = details
                template = args.output_templates[name]
                out(depth + 2, f'related_pin : "{related}";')
                out(depth + 2, "timing_type : rising_edge;")
                values = outputs[(name, side)]
                for edge in ("rise", "fall"):
                    for table, position in ((f"cell_{edge}", 0), (f"{edge}_transition", 1)):
                        rows = [quoted([values[(edge, i, j)][position] for j in range(len(loads))])
                                for i in range(len(slews))]
                        out(depth + 2, f"{table} ({template}) {{")
                        out(depth + 3, f"index_1 ({quoted(slews)});")
                        out(depth + 3, f"index_2 ({quoted(loads)});")
                        out(depth + 3, f"values ({', '.join(rows)});")
                        out(depth + 2, "}")
            out(depth + 1, "}")
        out(depth, "}")

    for group in cell["groups"]:
        if group["type"] == "pin":
            if name_of(group) not in args.supply_names:
                write_pin(group, 2)
        elif group["type"] == "bus":
            out(2, f'bus ("{name_of(group)}") {{')
            out(3, f"bus_type : {group['attributes']['bus_type']};")
            out(3, f"direction : {group['attributes']['direction']};")
            for member in groups(group, "pin"):
                write_pin(member, 3)
            out(2, "}")
    out(1, "}")
    out(0, "}")
    return out.text()


def write(args):
    library, cell = read_skeleton(args.skeleton)
    arcs = skeleton_arcs(cell)
    measured = read_arcs(args.arcs)
    slews, supplies, trees, checks, outputs = measured
    if slews != CLOCK_SLEWS:
        raise PairError(f"the measurements use the clock-slew index {slews}, not {CLOCK_SLEWS}")
    if not supplies:
        raise PairError("the measurements name no supply pins")
    args.supply_names = {supply for supply, _ in supplies}

    # Every skeleton arc is measured, and every measurement has its arc.
    problems = []
    used_checks = set()
    used_outputs = set()
    templates = {"clock_check": (["related_pin_transition"], [CLOCK_SLEWS])}
    args.output_templates = {}
    load_templates = {}
    for pin, kind, details in arcs:
        if kind == "tree":
            for edge in ("rise", "fall"):
                if (pin, edge, details[0]) not in trees:
                    problems.append(f"no {details[0]} clock tree delay for {pin} {edge}")
        elif kind == "check":
            role, related, clock_edge, edges = details
            key = (pin, role, related, clock_edge)
            used_checks.add(key)
            values = checks.get(key, {})
            for edge in edges:
                for index in range(len(slews)):
                    if (edge, index) not in values:
                        problems.append(f"no {role} requirement of {pin} {edge} to {related} at slew {index}")
        else:
            related, clock_edge, loads = details
            key = tuple(loads)
            if key not in load_templates:
                load_templates[key] = f"clock_output_{len(load_templates) + 1}"
                templates[load_templates[key]] = (["input_net_transition", "total_output_net_capacitance"],
                                                  [CLOCK_SLEWS, loads])
            args.output_templates[pin] = load_templates[key]
            for side in ("early", "late"):
                used_outputs.add((pin, side))
                values = outputs.get((pin, side), {})
                for edge in ("rise", "fall"):
                    for i in range(len(slews)):
                        for j in range(len(loads)):
                            if (edge, i, j) not in values:
                                problems.append(f"no {side} {edge} arrival at {pin} for slew {i}, load {j}")
    for key in checks:
        if key not in used_checks:
            problems.append(f"measured {key[1]} of {key[0]} to {key[2]} has no arc in the skeleton")
    for key in outputs:
        if key not in used_outputs:
            problems.append(f"measured {key[1]} arrival at {key[0]} has no arc in the skeleton")
    if problems:
        shown = "\n  ".join(problems[:20])
        raise PairError(f"{len(problems)} arcs do not match:\n  {shown}")

    for side, file_name in (("early", args.early), ("late", args.late)):
        text = write_model(side, args, library, cell, arcs, measured, templates)
        with open(file_name + ".part", "w") as out:
            out.write(text)
        # The written file must read back as Liberty text.
        read_liberty_groups(file_name + ".part")
        os.replace(file_name + ".part", file_name)
        print(f"Wrote {file_name}: {len(arcs)} arcs, supply pins {' '.join(sorted(args.supply_names))}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    grid_parser = commands.add_parser("grid")
    grid_parser.add_argument("skeleton")
    write_parser = commands.add_parser("write")
    write_parser.add_argument("--skeleton", required=True)
    write_parser.add_argument("--arcs", required=True)
    write_parser.add_argument("--early", required=True)
    write_parser.add_argument("--late", required=True)
    write_parser.add_argument("--source", required=True, help="lines for the file's header, joined by \\n")
    args = parser.parse_args()
    try:
        return grid(args) if args.command == "grid" else write(args)
    except (OSError, PairError, ViewError) as error:
        print(f"liberty_pair.py: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
