#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from views import ViewError, liberty_cell_pins, read_lef_macro, read_liberty_groups  # noqa: E402

# BOUND
# The read-back times the block's netlist and the models under the same constraints, the models with a derate of
# 1.0 since their arcs already hold the block's on-chip variation. The models' numbers are the block's own
# figures at their index points (flow/handoff_arcs.tcl), so a difference can come only from the timer's
# interpolation between index points and from the written digits:
#
# * Setup and hold are tables over the clock pin's transition, and the read-back's ideal clock port (0 ps) is
#   their first index point: no interpolation, so the bound is the rounding allowance.
# * Clock-to-output tables are over the clock pin's transition and the output load. The clock transition is again
#   the first index point (0 ps); along the load the timer interpolates linearly between the points x0 < x1
#   around the read-back's load x. For a delay f that is twice differentiable there, the error of the linear
#   interpolation is |f(x) - L(x)| = (x - x0)(x1 - x) |f''(c)| / 2 for some c in [x0, x1], which is at most
#   (x1 - x0)^2 / 8 * max|f''|. The second divided difference of three neighbouring points equals f''/2 at some
#   point between them, so max|f''| on an interval is estimated as twice the largest second divided difference of
#   the triples that hold the interval, times a safety factor of 2 for the curvature between the points. The
#   bound of a port is the largest of these over every load interval of its first table row, rise and fall, so it
#   holds at any load on the table, not only at the read-back's.
# * ROUNDING covers the five decimals of the model and the three of the read-back's figures.
# An arc outside its bound fails. An optimistic arc (a model's early arrival later than the block's, a late one
# earlier, a setup or hold requirement smaller than the block's) also fails whenever it is over OPTIMISM, whatever
# its bound.
ROUNDING = 0.01
SAFETY = 2.0
OPTIMISM = 1.0

# The resets are bounded by set_max_delay with -ignore_clock_latency on the netlist, and by a setup arc against
# the clock pin on the model, so their figures are listed and not judged.
RESETS = {"rst_n", "preset_n"}

# Item, quantities, the model that serves it, and the sign of an optimistic difference (model minus netlist).
# Setup and hold are compared as the latest and earliest port arrival that still meets them: a later setup limit
# or an earlier hold limit on the model is optimistic.
ITEMS = {
    "setup": (["setup"], "late", 1),
    "hold": (["hold"], "early", -1),
    "clock_to_output": (["clock_to_output_max"], "late", -1),
    "clock_to_output_min": (["clock_to_output_min"], "early", 1),
}


def output_bounds(path):
    """The interpolation bound of each output's clock-to-output tables, in ps, as derived above."""
    top = read_liberty_groups(path)
    bounds = {}
    for library in top["groups"]:
        for cell in library["groups"]:
            if cell["type"] != "cell":
                continue
            members = []
            for group in cell["groups"]:
                if group["type"] == "pin":
                    members.append(group)
                elif group["type"] == "bus":
                    members += [member for member in group["groups"] if member["type"] == "pin"]
            for pin in members:
                for timing in pin["groups"]:
                    if timing["type"] != "timing" or timing["attributes"].get("timing_type") != "rising_edge":
                        continue
                    bound = 0.0
                    for table in timing["groups"]:
                        if table["type"] not in ("cell_rise", "cell_fall"):
                            continue
                        indices = table["complex"]
                        row = [float(value) for value in indices["values"][0][0].split(",")]
                        if "index_2" in indices:
                            slews = [float(value) for value in indices["index_1"][0][0].split(",")]
                            loads = [float(value) for value in indices["index_2"][0][0].split(",")]
                            if slews[0] != 0.0:
                                raise ViewError(f"pin {pin['names'][0]}: {table['type']} has no clock transition "
                                                "of 0 ps")
                        else:
                            # A table over the load alone, as write_timing_model writes it.
                            loads = [float(value) for value in indices["index_1"][0][0].split(",")]
                        if len(row) != len(loads) or len(loads) < 3:
                            raise ViewError(f"pin {pin['names'][0]}: {table['type']} is not a table over at least "
                                            "three loads")
                        divided = [((row[k + 1] - row[k]) / (loads[k + 1] - loads[k])
                                    - (row[k] - row[k - 1]) / (loads[k] - loads[k - 1])) / (loads[k + 1] - loads[k - 1])
                                   for k in range(1, len(loads) - 1)]
                        for k in range(len(loads) - 1):
                            near = [abs(divided[m - 1]) for m in (k, k + 1) if 1 <= m <= len(loads) - 2]
                            curvature = SAFETY * 2 * max(near)
                            bound = max(bound, (loads[k + 1] - loads[k]) ** 2 / 8 * curvature)
                    bounds[pin["names"][0]] = bound
    return bounds


def read_timing(file_name):
    ports = {}
    timing = {}
    with open(file_name) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port" and len(fields) == 3:
                ports[fields[1]] = fields[2]
            elif fields[0] == "timing" and len(fields) == 5:
                timing.setdefault(fields[1], {})[fields[2]] = (fields[3], fields[4])
            else:
                raise ValueError(f"{file_name}:{number}: unparsed line {line.strip()!r}")
    return ports, timing


def read_pins(file_name):
    pins = {}
    with open(file_name) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "pin" or len(fields) != 3:
                raise ValueError(f"{file_name}:{number}: unparsed line {line.strip()!r}")
            pins[fields[1]] = fields[2]
    return pins


def names(items, limit=6):
    items = sorted(items)
    text = " ".join(items[:limit])
    return text + (f" and {len(items) - limit} more" if len(items) > limit else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--late", required=True, help="the late model, read with -max")
    parser.add_argument("--early", required=True, help="the early model, read with -min")
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()
    corner = args.corner
    failed = False

    def verdict(item, good, text):
        nonlocal failed
        failed |= not good
        print(f"{'PASS' if good else 'FAIL'} {item}/{corner}: {text}")

    try:
        block_ports, block_timing = read_timing(args.block)
    except (OSError, ValueError) as error:
        verdict("block", False, f"no netlist timing ({error})")
        return 1
    try:
        model_ports, model_timing = read_timing(args.model)
        model_pins = read_pins(args.model + ".pins")
    except (OSError, ValueError) as error:
        verdict("model", False, f"no model timing ({error})")
        return 1
    try:
        macro = read_lef_macro(args.lef, "pavia_efe")
    except (OSError, ViewError) as error:
        verdict("lef", False, f"cannot read the LEF ({error})")
        return 1
    views = {}
    for side, path in (("late", args.late), ("early", args.early)):
        try:
            views[side] = liberty_cell_pins(path, "pavia_efe") + (output_bounds(path),)
        except (OSError, ViewError, KeyError, IndexError, ValueError) as error:
            verdict("model", False, f"cannot read the {side} model {path} ({error})")
            return 1
    if not block_ports:
        verdict("block", False, "the netlist session listed no ports")
    if not model_pins:
        verdict("model", False, "the model lists no pins")

    # PINS
    # The signal pins of the netlist, of the model as OpenSTA reads it, of each model's text and of the LEF are
    # the same, with the same directions.
    lef_supplies = {name: pin["use"] for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    lef_signals = {name: pin["direction"] for name, pin in macro["pins"].items() if name not in lef_supplies}
    problems = []
    sides = [("netlist", block_ports), ("model in OpenSTA", model_pins)] + \
        [(f"{side} model", views[side][0]) for side in ("late", "early")]
    for label, pins in sides:
        missing = [name for name in lef_signals if name not in pins]
        turned = [f"{name} ({lef_signals[name]}, {pins[name]})" for name in lef_signals
                  if name in pins and pins[name] != lef_signals[name]]
        extra = [name for name in pins if name not in lef_signals]
        if missing:
            problems.append(f"LEF signal pins missing on the {label}: {names(missing)}")
        if turned:
            problems.append(f"direction on the LEF and the {label} differs: {names(turned)}")
        if extra:
            problems.append(f"{label} pins that are no LEF signal pin: {names(extra)}")
    verdict("pins", bool(block_ports) and bool(lef_signals) and not problems,
            "; ".join(problems) if problems else
            f"{len(lef_signals)} LEF signal pins equal the netlist's ports, the models' pins in OpenSTA and in both "
            "files, with the same directions")

    # SUPPLY PINS
    # Each model holds the LEF's power and ground pins as pg_pin groups of the same kind, each with a voltage_map.
    problems = []
    kinds = {"POWER": "primary_power", "GROUND": "primary_ground"}
    for side in ("late", "early"):
        supplies = views[side][1]
        expected = {name: kinds[use] for name, use in lef_supplies.items()}
        if supplies != expected:
            problems.append(f"the {side} model's pg_pins {supplies or 'none'} are not the LEF's {expected}")
        text = open(args.late if side == "late" else args.early).read()
        for name in supplies:
            if f"voltage_map ({name}," not in text.replace("voltage_map(", "voltage_map ("):
                problems.append(f"the {side} model has no voltage_map for {name}")
    verdict("supply", bool(lef_supplies) and not problems,
            "; ".join(problems) if problems else
            f"both models hold {', '.join(f'{name} ({kind})' for name, kind in sorted(lef_supplies.items()))} as "
            "pg_pins with a voltage_map, as the LEF does")

    # TABLE
    rows = []
    untimed = []
    one_sided = {item: [] for item in ITEMS}
    worst = {item: None for item in ITEMS}
    optimistic = {item: [] for item in ITEMS}
    outside = {item: [] for item in ITEMS}
    counts = {item: 0 for item in ITEMS}
    largest_bound = {item: 0.0 for item in ITEMS}
    resets = []
    for port in sorted(set(block_timing) | set(model_timing)):
        block = block_timing.get(port, {})
        model = model_timing.get(port, {})
        if "clock" in block or "clock" in model:
            continue
        if set(block) <= {"none"} and set(model) <= {"none"}:
            untimed.append(port)
            rows.append((port, "none", "-", "-", "-", "-", "no timing in either"))
            continue
        for item, (quantities, side, sign) in ITEMS.items():
            for quantity in quantities:
                if quantity not in block and quantity not in model:
                    continue
                if quantity not in block or quantity not in model:
                    where = "netlist" if quantity in block else "model"
                    one_sided[item].append(f"{port} {quantity} (only {where})")
                    rows.append((port, quantity, block.get(quantity, ("-",))[0], model.get(quantity, ("-",))[0],
                                 "-", "-", f"only in the {where}"))
                    continue
                difference = float(model[quantity][0]) - float(block[quantity][0])
                note = f"clock {block[quantity][1]}" if block[quantity][1] == model[quantity][1] else \
                    f"clock {block[quantity][1]} on the netlist, {model[quantity][1]} on the model"
                if port in RESETS:
                    resets.append(f"{port} {quantity} {difference:+.1f} ps")
                    rows.append((port, quantity, block[quantity][0], model[quantity][0], f"{difference:.3f}", "-",
                                 "reset, not judged"))
                    continue
                if block[quantity][1] != model[quantity][1]:
                    one_sided[item].append(f"{port} {quantity} ({note})")
                bound = ROUNDING + (views[side][2].get(port, 0.0) if item.startswith("clock_to_output") else 0.0)
                largest_bound[item] = max(largest_bound[item], bound)
                counts[item] += 1
                rows.append((port, quantity, block[quantity][0], model[quantity][0], f"{difference:.3f}",
                             f"{bound:.3f}", note))
                if worst[item] is None or abs(difference) > abs(worst[item][0]):
                    worst[item] = (difference, port, bound)
                if sign * difference > OPTIMISM:
                    optimistic[item].append(f"{port} {difference:+.1f} ps")
                if abs(difference) > bound:
                    outside[item].append(f"{port} {difference:+.3f} ps (bound {bound:.3f})")

    with open(args.table, "w") as table:
        table.write("corner\tport\tquantity\tnetlist_ps\tmodel_ps\tdifference_ps\tbound_ps\tnote\n")
        for row in rows:
            table.write("\t".join((corner,) + row) + "\n")
    print(f"Table of {len(rows)} rows in {args.table}; bound per arc from the table interpolation plus "
          f"{ROUNDING} ps, optimism limit {OPTIMISM} ps")
    if untimed:
        print(f"No timing in either view: {names(untimed)}")
    if resets:
        print(f"Not judged: {', '.join(resets)}")

    # ITEMS
    for item, (quantities, side, sign) in ITEMS.items():
        if counts[item] == 0:
            verdict(item, False, "no port compared")
            continue
        difference, port, bound = worst[item]
        text = (f"{counts[item]} figures from the {side} model, worst {difference:+.3f} ps at {port} "
                f"(bound {bound:.3f} ps; largest bound {largest_bound[item]:.3f} ps)")
        if optimistic[item]:
            text += f"; optimistic by over {OPTIMISM} ps: {names(optimistic[item])}"
        if outside[item]:
            text += f"; outside the bound: {names(outside[item])}"
        if one_sided[item]:
            text += f"; timed on one side only or on other clocks: {names(one_sided[item])}"
        verdict(item, not optimistic[item] and not outside[item] and not one_sided[item], text)

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
