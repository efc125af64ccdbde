#!/usr/bin/env python3
import argparse
import sys

# TOLERANCE
# The model's arcs are single valued, while the constraints derate every delay by 5% early and late. Its setup
# and hold arcs carry the capture clock's insertion delay without that derate, and its clock-to-output arcs are
# derated again when the model is timed. Over the longest clock insertion path (476 ps at SS) the early and late
# figures lie 48 ps apart, so a port may differ by that much without the model being wrong. Note that the model
# keeps one clock-to-output arc an edge, the late one, so an output driven from two registers shows the early
# arrival of the slower one.
TOLERANCE = 50.0

# The resets are bounded by set_max_delay with -ignore_clock_latency on the netlist, and by a setup arc against
# the clock pin on the model, so their figures are listed and not judged.
RESETS = {"rst_n", "preset_n"}

SUPPLY_PINS = {"VDD", "VSS"}

ITEMS = {
    "setup": ["setup"],
    "hold": ["hold"],
    "clock_to_output": ["clock_to_output_max"],
    "clock_to_output_min": ["clock_to_output_min"],
}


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
    if not block_ports:
        verdict("block", False, "the netlist session listed no ports")
    if not model_pins:
        verdict("model", False, "the model lists no pins")

    # PINS
    missing = [port for port in block_ports if port not in model_pins]
    turned = [f"{port} ({block_ports[port]}, {model_pins[port]})" for port in block_ports
              if port in model_pins and model_pins[port] != block_ports[port]]
    extra = [pin for pin in model_pins if pin not in block_ports and pin not in SUPPLY_PINS]
    problems = []
    if missing:
        problems.append(f"missing on the model: {names(missing)}")
    if turned:
        problems.append(f"direction differs: {names(turned)}")
    if extra:
        problems.append(f"not in the netlist: {names(extra)}")
    verdict("pins", bool(block_ports) and not problems,
            "; ".join(problems) if problems else
            f"{len(block_ports)} netlist ports on the model with the same direction, "
            f"supply pins {' '.join(sorted(SUPPLY_PINS & set(model_pins)))} besides")

    # TABLE
    rows = []
    untimed = []
    one_sided = {item: [] for item in ITEMS}
    worst = {item: None for item in ITEMS}
    counts = {item: 0 for item in ITEMS}
    resets = []
    for port in sorted(set(block_timing) | set(model_timing)):
        block = block_timing.get(port, {})
        model = model_timing.get(port, {})
        if "clock" in block or "clock" in model:
            continue
        if set(block) <= {"none"} and set(model) <= {"none"}:
            untimed.append(port)
            rows.append((port, "none", "-", "-", "-", "no timing in either"))
            continue
        for item, quantities in ITEMS.items():
            for quantity in quantities:
                if quantity not in block and quantity not in model:
                    continue
                if quantity not in block or quantity not in model:
                    side = "netlist" if quantity in block else "model"
                    one_sided[item].append(f"{port} {quantity} (only {side})")
                    rows.append((port, quantity, block.get(quantity, ("-",))[0], model.get(quantity, ("-",))[0],
                                 "-", f"only in the {side}"))
                    continue
                difference = float(model[quantity][0]) - float(block[quantity][0])
                note = f"clock {block[quantity][1]}" if block[quantity][1] == model[quantity][1] else \
                    f"clock {block[quantity][1]} on the netlist, {model[quantity][1]} on the model"
                if port in RESETS:
                    resets.append(f"{port} {quantity} {difference:+.1f} ps")
                    rows.append((port, quantity, block[quantity][0], model[quantity][0], f"{difference:.3f}",
                                 "reset, not judged"))
                    continue
                if block[quantity][1] != model[quantity][1]:
                    one_sided[item].append(f"{port} {quantity} ({note})")
                counts[item] += 1
                rows.append((port, quantity, block[quantity][0], model[quantity][0], f"{difference:.3f}", note))
                if worst[item] is None or abs(difference) > abs(worst[item][0]):
                    worst[item] = (difference, port, quantity)

    with open(args.table, "w") as table:
        table.write("corner\tport\tquantity\tnetlist_ps\tmodel_ps\tdifference_ps\tnote\n")
        for row in rows:
            table.write("\t".join((corner,) + row) + "\n")
    print(f"Table of {len(rows)} rows in {args.table}, tolerance {TOLERANCE:.0f} ps")
    if untimed:
        print(f"No timing in either view: {names(untimed)}")
    if resets:
        print(f"Not judged: {', '.join(resets)}")

    # ITEMS
    for item in ITEMS:
        if counts[item] == 0:
            verdict(item, False, "no port compared")
            continue
        difference, port, quantity = worst[item]
        text = f"{counts[item]} figures, worst {difference:+.1f} ps at {port} {quantity}, tolerance {TOLERANCE:.0f} ps"
        if one_sided[item]:
            text += f"; timed on one side only or on other clocks: {names(one_sided[item])}"
        verdict(item, abs(difference) <= TOLERANCE and not one_sided[item], text)

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
