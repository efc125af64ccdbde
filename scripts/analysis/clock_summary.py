#!/usr/bin/env python3
import argparse
import csv
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

PARTS = ["a", "b", "c_tree", "c_gate", "d"]


def fail(message):
    sys.exit(f"clock_summary: {message}")


def read_table(path, columns):
    if not path.is_file():
        fail(f"missing {path}")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} has no rows")
    absent = [column for column in columns if column not in rows[0]]
    if absent:
        fail(f"{path} lacks columns {absent}")
    for number, row in enumerate(rows, 2):
        for column in columns:
            if row[column] in (None, ""):
                fail(f"{path}:{number}: empty {column}")
    return rows


def read_arrivals(path):
    columns = ["pin", "kind", "branch"]
    for side in ("late", "early"):
        columns += [f"{field}_{side}" for field in ["arrival"] + PARTS + ["wire"]]
    rows = read_table(path, columns)
    for row in rows:
        for side in ("late", "early"):
            try:
                total = float(row[f"arrival_{side}"])
                parts = sum(float(row[f"{part}_{side}"]) for part in PARTS)
            except ValueError:
                fail(f"{path}: unparsed number on {row['pin']}")
            if abs(total - parts) > 0.05:
                fail(f"{path}: {row['pin']} parts add to {parts:.3f} ps, arrival {total:.3f} ps")
    return {row["pin"]: row for row in rows}


def spread(values):
    return (len(values), statistics.fmean(values), min(values), max(values), max(values) - min(values))


# The branch is named by its registers: indices that differ inside the branch become '*'.
def label(pins):
    templates = defaultdict(list)
    for pin in pins:
        name = re.sub(r"/CLK$", "", pin)
        name = re.sub(r"\$_\w+$", "", name)
        indices = re.findall(r"\[(\d+)\]", name)
        templates[re.sub(r"\[\d+\]", "[#]", name)].append(indices)
    template, members = max(templates.items(), key=lambda item: len(item[1]))
    slots = []
    for values in zip(*members):
        slots.append(values[0] if len(set(values)) == 1 else "*")
    text = template
    for slot in slots:
        text = text.replace("[#]", f"[{slot}]", 1)
    if len(templates) > 1:
        text += f" (+{len(templates) - 1} more)"
    return text


# Each part's share of the arrival variance, cov(part, arrival) / var(arrival), so the shares add to one.
def shares(rows, side):
    totals = [float(row[f"arrival_{side}"]) for row in rows]
    result = {}
    centre = statistics.fmean(totals)
    variance = statistics.fmean([(total - centre) ** 2 for total in totals])
    if variance == 0:
        fail("arrivals have no spread")
    for part in PARTS:
        values = [float(row[f"{part}_{side}"]) for row in rows]
        middle = statistics.fmean(values)
        result[part] = statistics.fmean([(value - middle) * (total - centre) for value, total in zip(values, totals)]) / variance
    return result, variance ** 0.5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", nargs="?", default="build/analysis/clock")
    parser.add_argument("--signoff", default="build/signoff_full/timing/func")
    arguments = parser.parse_args()
    folder = Path(arguments.folder)

    slow = read_arrivals(folder / "clock_SS.tsv")
    fast = read_arrivals(folder / "clock_FF.tsv")
    if set(slow) != set(fast):
        fail("SS and FF list different clock pins")
    lines = []

    def out(text=""):
        lines.append(text)

    registers = [pin for pin, row in slow.items() if row["kind"] == "register"]
    macros = [pin for pin, row in slow.items() if row["kind"] == "macro"]
    if not registers or not macros:
        fail(f"{len(registers)} registers and {len(macros)} SRAM pins")

    # WHOLE TREE
    out("group                         count   SS late: mean   min   max range   FF early: mean   min   max range")

    def line(name, pins):
        late = spread([float(slow[pin]["arrival_late"]) for pin in pins])
        early = spread([float(fast[pin]["arrival_early"]) for pin in pins])
        out(f"{name:28s} {late[0]:6d}   {late[1]:6.1f} {late[2]:6.1f} {late[3]:6.1f} {late[4]:5.1f}   "
            f"{early[1]:6.1f} {early[2]:6.1f} {early[3]:6.1f} {early[4]:5.1f}")
        return late, early

    branches = defaultdict(list)
    for pin in registers:
        branches[slow[pin]["branch"]].append(pin)
    if "ungated" not in branches:
        fail("no ungated registers")
    gated = {branch: pins for branch, pins in branches.items() if branch != "ungated"}
    line("clk registers", registers)
    line("ungated tree", branches["ungated"])
    line("gated branches, all", [pin for pins in gated.values() for pin in pins])
    line("SRAM clock pins", macros)
    line("registers and SRAM pins", registers + macros)
    out()

    # BRANCHES
    table = []
    for branch, pins in gated.items():
        late = spread([float(slow[pin]["arrival_late"]) for pin in pins])
        early = spread([float(fast[pin]["arrival_early"]) for pin in pins])
        table.append((branch, label(pins), late, early))
    table.sort(key=lambda entry: entry[2][1])
    out(f"gated branches: {len(table)}, registers per branch {min(len(p) for p in gated.values())} "
        f"to {max(len(p) for p in gated.values())}")
    out("gate      registers   SS late: mean   min   max range   FF early: mean   min   max range  registers")
    for branch, name, late, early in table:
        out(f"{branch:10s} {late[0]:6d}   {late[1]:6.1f} {late[2]:6.1f} {late[3]:6.1f} {late[4]:5.1f}   "
            f"{early[1]:6.1f} {early[2]:6.1f} {early[3]:6.1f} {early[4]:5.1f}  {name}")
    out()

    out("branch means at SS, late (10 ps bins)")
    bins = Counter(int(entry[2][1] // 10) * 10 for entry in table)
    for start in sorted(bins):
        out(f"  {start}-{start + 10} ps: {bins[start]}")
    ranges = sorted(entry[2][4] for entry in table)
    out(f"within-branch range at SS: median {statistics.median(ranges):.1f} ps, largest {ranges[-1]:.1f} ps")
    out()

    # DECOMPOSITION
    for side, rows_by_pin, corner in (("late", slow, "SS"), ("early", fast, "FF")):
        out(f"parts at {corner}, {side} (mean, min, max in ps)")
        for name, pins in (("ungated", branches["ungated"]), ("gated", [p for v in gated.values() for p in v]),
                           ("SRAM", macros)):
            texts = []
            for part in PARTS + ["wire"]:
                values = [float(rows_by_pin[pin][f"{part}_{side}"]) for pin in pins]
                texts.append(f"{part} {statistics.fmean(values):.1f} [{min(values):.1f}, {max(values):.1f}]")
            out(f"  {name:8s} " + "; ".join(texts))
        rows = [rows_by_pin[pin] for pin in registers]
        overall, deviation = shares(rows, side)
        out(f"  share of the register arrival variance (sigma {deviation:.1f} ps): "
            + ", ".join(f"{part} {100 * value:.0f}%" for part, value in overall.items()))
        gated_rows = [rows_by_pin[pin] for pins in gated.values() for pin in pins]
        means = []
        for branch, pins in gated.items():
            mean_row = {f"arrival_{side}": statistics.fmean(float(rows_by_pin[p][f"arrival_{side}"]) for p in pins)}
            for part in PARTS:
                mean_row[f"{part}_{side}"] = statistics.fmean(float(rows_by_pin[p][f"{part}_{side}"]) for p in pins)
            means.append(mean_row)
        between, deviation = shares(means, side)
        out(f"  share of the variance of the gated branch means (sigma {deviation:.1f} ps): "
            + ", ".join(f"{part} {100 * value:.0f}%" for part, value in between.items()))
        within = []
        for branch, pins in gated.items():
            centre = {f"{field}_{side}": statistics.fmean(float(rows_by_pin[p][f"{field}_{side}"]) for p in pins)
                      for field in ["arrival"] + PARTS}
            for pin in pins:
                within.append({key: float(rows_by_pin[pin][key]) - value for key, value in centre.items()})
        inside, deviation = shares(within, side)
        out(f"  share of the variance inside gated branches (sigma {deviation:.1f} ps): "
            + ", ".join(f"{part} {100 * value:.0f}%" for part, value in inside.items()))
        ungated_rows = [rows_by_pin[pin] for pin in branches["ungated"]]
        alone, deviation = shares(ungated_rows, side)
        out(f"  share of the variance inside the ungated tree (sigma {deviation:.1f} ps): "
            + ", ".join(f"{part} {100 * value:.0f}%" for part, value in alone.items()))
    out()

    # STREAM PORTS
    slow_ports = read_table(folder / "clock_ports_SS.tsv", ["side", "pin", "kind", "arrival_late", "arrival_early"])
    fast_ports = read_table(folder / "clock_ports_FF.tsv", ["side", "pin", "kind", "arrival_late", "arrival_early"])
    out("stream port clock pins    count   SS late mean  min    max   FF early mean  min    max")
    for port_side in ("in", "out"):
        for kinds in (("register",), ("register", "gate")):
            late = [float(r["arrival_late"]) for r in slow_ports if r["side"] == port_side and r["kind"] in kinds]
            early = [float(r["arrival_early"]) for r in fast_ports if r["side"] == port_side and r["kind"] in kinds]
            if not late or not early:
                continue
            name = f"{port_side}, {'+'.join(kinds)}"
            out(f"{name:24s} {len(late):6d}   {statistics.fmean(late):7.1f} {min(late):6.1f} {max(late):6.1f}"
                f"   {statistics.fmean(early):7.1f} {min(early):6.1f} {max(early):6.1f}")
    out()

    # SIGN-OFF LATENCIES
    # Each sink latency of the sign-off timing table is set against the midpoint of the early and late arrivals here.
    for corner, rows_by_pin in (("SS", slow), ("FF", fast)):
        facts = Path(arguments.signoff) / corner / "sta.tsv"
        if not facts.is_file():
            fail(f"missing {facts}")
        differences = []
        with facts.open() as handle:
            for text in handle:
                fields = text.rstrip("\n").split("\t")
                if fields[0] != "sink" or fields[1] != "clk":
                    continue
                if fields[2] not in rows_by_pin:
                    fail(f"sign-off sink {fields[2]} not in the {corner} arrivals")
                row = rows_by_pin[fields[2]]
                middle = (float(row["arrival_late"]) + float(row["arrival_early"])) / 2
                differences.append(abs(middle - 1000 * float(fields[3])))
        if len(differences) != len(registers):
            fail(f"{len(differences)} sign-off clk sinks at {corner}, {len(registers)} registers here")
        out(f"sign-off sink latencies at {corner}: {len(differences)} pins, largest difference {max(differences):.3f} ps")

    text = "\n".join(lines) + "\n"
    (folder / "clock_summary.txt").write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
