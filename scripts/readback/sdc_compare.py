#!/usr/bin/env python3
"""Hold the written hand-off constraints, timed on the netlist, to the source mode timed on the database."""
import argparse
import re
import sys
from collections import Counter

# The written form counts from one register for every corner, the source from the nearest one at each corner;
# the two lie within about 1 ps of each other.
TOLERANCE = 2.0  # ps
SUPPLY_PORTS = ("VDD", "VSS")

CATEGORIES = {
    "clocks": ("create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
               "set_clock_latency"),
    "port delays": ("set_input_delay", "set_output_delay"),
    "exceptions": ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_clock_groups"),
    "case analysis": ("set_case_analysis",),
    "derates": ("set_timing_derate",),
    "port electricals": ("set_load", "set_driving_cell"),
}
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]+)\}\]")
NUMBER = re.compile(r"(?<![\w.\[])-?\d+\.\d+")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def commands(path):
    """The held constraints as whole commands, continuation lines joined and comments left out."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"constraints: cannot read {path} ({error})")
    text = text.replace("\\\n", " ")
    found = []
    for line in text.splitlines():
        line = " ".join(line.split())
        if not line or line.startswith("#"):
            continue
        found.append(line)
    return found


def normalized(line):
    line = REFERENCE.sub("-reference_pin REF", line)
    return NUMBER.sub(lambda match: f"{float(match.group()):.3f}", line)


def category(line):
    verb = line.split()[0]
    for name, verbs in CATEGORIES.items():
        if verb in verbs:
            return name
    return "other" if verb != "current_design" else None


def references(lines):
    """Clock name to the set of reference registers of its port delays."""
    found = {}
    for line in lines:
        pin = REFERENCE.search(line)
        if not pin:
            continue
        clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", line)
        if not clock:
            fail(f"constraints: port delay with a reference pin and no clock: {line[:120]}")
        found.setdefault(clock.group(1), set()).add(pin.group(1))
    return found


def facts(path):
    table = {"reference": {}, "group": {}, "port": {}}
    try:
        rows = open(path).read().splitlines()
    except OSError as error:
        fail(f"facts: cannot read {path} ({error})")
    for row in rows:
        fields = row.split("\t")
        kind = fields[0]
        if kind == "reference" and len(fields) == 4:
            table["reference"][fields[1]] = (float(fields[2]), float(fields[3]))
        elif kind == "group" and len(fields) == 4:
            table["group"][(fields[1], fields[2])] = float(fields[3])
        elif kind == "port" and len(fields) == 4:
            table["port"][fields[1]] = (float(fields[2]), float(fields[3]))
        else:
            fail(f"facts: unparsed line in {path}: {row[:120]}")
    for kind in ("group", "port"):
        if not table[kind]:
            fail(f"facts: no {kind} slack in {path}")
    return table


def read_cleanly(log, label):
    try:
        text = open(log).read()
    except OSError as error:
        fail(f"load/{label}: cannot read {log} ({error})")
    match = re.search(r"^SDC READ BEGIN .*?$(.*?)^SDC READ END$", text, re.S | re.M)
    if not match:
        fail(f"load/{label}: the constraints did not load, log in {log}")
    trouble = [line for line in match.group(1).splitlines() if re.match(r"\s*(\[?WARNING|\[?ERROR|Warning|Error)", line)]
    if trouble:
        fail(f"load/{label}: {len(trouble)} warnings while loading, first: {trouble[0][:160]}")


def difference(first, second):
    if first == second:
        return 0.0
    if float("inf") in (abs(first), abs(second)):
        return float("inf")
    return abs(first - second)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True, help="MODE/CORNER")
    parser.add_argument("--source", required=True, help="prefix of the source mode's session on the database")
    parser.add_argument("--written", required=True, help="prefix of the written constraints' session on the netlist")
    args = parser.parse_args()

    results = []

    def judge(item, good, text):
        results.append(good)
        print(f"{'PASS' if good else 'FAIL'} {item}/{args.label}: {text}")

    for side in ("source", "written"):
        read_cleanly(getattr(args, side) + ".log", args.label)
    source_lines = commands(args.source + ".sdc")
    written_lines = commands(args.written + ".sdc")

    # CONSTRAINTS AS HELD
    source_set = Counter(normalized(line) for line in source_lines)
    written_set = Counter(normalized(line) for line in written_lines)
    counts = Counter(category(line) for line in written_set.elements())
    empty = [name for name in ("clocks", "port delays", "exceptions", "case analysis", "derates") if not counts[name]]
    missing = source_set - written_set
    extra = written_set - source_set
    summary = ", ".join(f"{counts[name]} {name}" for name in CATEGORIES)
    if empty:
        judge("constraints", False, f"no {', '.join(empty)} held ({summary})")
    elif missing or extra:
        first = next(iter(missing or extra))
        judge("constraints", False, f"{sum(missing.values())} source commands not held and {sum(extra.values())} extra, "
              f"first: {first[:160]}")
    else:
        judge("constraints", True, f"the same {sum(written_set.values())} commands ({summary}), reference pins aside")

    source = facts(args.source + ".tsv")
    written = facts(args.written + ".tsv")

    # REFERENCE REGISTERS
    source_references = references(source_lines)
    written_references = references(written_lines)
    if set(source_references) != set(written_references) or not written_references:
        judge("references", False, f"clocks with reference pins differ: {sorted(source_references)} against "
              f"{sorted(written_references)}")
    for clock in sorted(set(source_references) & set(written_references)):
        pins = (source_references[clock], written_references[clock])
        if any(len(group) != 1 for group in pins):
            judge("references", False, f"{clock} port delays count from {len(pins[0])} and {len(pins[1])} registers")
            continue
        source_pin, written_pin = (next(iter(group)) for group in pins)
        late = difference(source["reference"][source_pin][0], written["reference"][written_pin][0])
        early = difference(source["reference"][source_pin][1], written["reference"][written_pin][1])
        judge("references", max(late, early) <= TOLERANCE,
              f"{clock} counts from {written_pin} ({written['reference'][written_pin][0]:.2f} late, "
              f"{written['reference'][written_pin][1]:.2f} early) against {source_pin} "
              f"({source['reference'][source_pin][0]:.2f}, {source['reference'][source_pin][1]:.2f})")

    # SLACK BY PATH GROUP
    if set(source["group"]) != set(written["group"]):
        judge("groups", False, f"path groups differ: {sorted(set(source['group']) ^ set(written['group']))}")
    worst = 0.0
    for key in sorted(set(source["group"]) & set(written["group"])):
        delta = difference(source["group"][key], written["group"][key])
        worst = max(worst, delta)
        if delta > TOLERANCE:
            judge("groups", False, f"{key[0]} {key[1]} slack {written['group'][key]:.2f} ps against "
                  f"{source['group'][key]:.2f} ps")
    lines = "; ".join(f"{name} {side} {written['group'][(name, side)]:+.2f}" for name, side in sorted(written["group"]))
    judge("groups", worst <= TOLERANCE, f"{len(written['group'])} group slacks within {worst:.2f} ps ({lines})")

    # SLACK AT EACH PORT
    # The database has the supply ports and the netlist has not.
    for table in (source, written):
        for supply in SUPPLY_PORTS:
            table["port"].pop(supply, None)
    if set(source["port"]) != set(written["port"]):
        judge("ports", False, f"ports differ: {sorted(set(source['port']) ^ set(written['port']))[:5]}")
    worst = (0.0, None)
    for port in sorted(set(source["port"]) & set(written["port"])):
        for index, side in enumerate(("setup", "hold")):
            delta = difference(source["port"][port][index], written["port"][port][index])
            if delta > worst[0]:
                worst = (delta, f"{port} {side} {written['port'][port][index]:.2f} against {source['port'][port][index]:.2f}")
    judge("ports", worst[0] <= TOLERANCE, f"{len(written['port'])} ports, setup and hold slack within "
          f"{worst[0]:.2f} ps" + (f", worst {worst[1]}" if worst[1] else ""))

    print(f"{'PASS' if all(results) else 'FAIL'} sdc/{args.label}: tolerance {TOLERANCE:.1f} ps")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
