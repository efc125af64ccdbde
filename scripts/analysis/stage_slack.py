#!/usr/bin/env python3
import argparse
import json
import math
import os
import sys

COLUMNS = ["endpoint", "clock", "slack", "arrival", "required", "capture_latency", "check_margin",
           "launch_latency", "startpoint", "instances", "nets"]
STAGES = [("5_1_grt", "global_routing"), ("5_2_route", "spef"), ("5_3_eco", "spef")]
STEPS = [("5_1_grt", "5_2_route"), ("5_2_route", "5_3_eco"), ("5_1_grt", "5_3_eco")]
LOSS_PERCENTILES = [50, 90, 95, 99, 99.9]
LOSS_LIMITS = [5, 10, 15]
MARGINS = [10, 15]


class InputError(Exception):
    pass


def read_slack(path):
    if not os.path.exists(path):
        raise InputError(f"missing {path}")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise InputError(f"{path}: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise InputError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            try:
                row = {
                    "clock": fields[1],
                    "slack": float(fields[2]),
                    "arrival": float(fields[3]),
                    "required": float(fields[4]),
                    "capture": float(fields[5]),
                    "margin": float(fields[6]),
                    "launch": float(fields[7]) if fields[7] else 0.0,
                    "instances": fields[9].split(),
                    "nets": fields[10].split(),
                }
            except ValueError as error:
                raise InputError(f"{path}:{number}: {error}")
            if not all(math.isfinite(row[key]) for key in ("slack", "arrival", "required", "capture", "margin")):
                raise InputError(f"{path}:{number}: value is not finite")
            endpoint = fields[0]
            if endpoint in rows and rows[endpoint]["slack"] <= row["slack"]:
                continue
            rows[endpoint] = row
    if not rows:
        raise InputError(f"{path}: no endpoint")
    return rows


def read_cells(path):
    if not os.path.exists(path):
        raise InputError(f"missing {path}")
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise InputError(f"{path}:{number}: {len(fields)} fields, expected 4")
            cells[fields[0]] = (fields[1], fields[2], fields[3])
    if not cells:
        raise InputError(f"{path}: no cell")
    return cells


def spef_net_caps(path):
    """Total capacitance in fF of every net of a SPEF, keyed by the net name without escapes."""
    if not os.path.exists(path):
        raise InputError(f"missing {path}")
    names = {}
    caps = {}
    scale = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                if line.startswith("*PORTS") or line.startswith("*POWER") or line.startswith("*GROUND"):
                    in_map = False
                    continue
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                in_map = False
                _, key, total = line.split()
                caps[names.get(key, key.replace("\\", ""))] = float(total)
    if scale is None or not caps:
        raise InputError(f"{path}: no *C_UNIT or no *D_NET")
    return {name: value * scale for name, value in caps.items()}


def percentile(values, point):
    ordered = sorted(values)
    if not ordered:
        return float("nan")
    position = (len(ordered) - 1) * point / 100.0
    low = math.floor(position)
    high = math.ceil(position)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def rank(values, limit):
    """Share of values at or below limit, in percent."""
    return 100.0 * sum(1 for value in values if value <= limit) / len(values) if values else float("nan")


def loss_summary(losses):
    summary = {"endpoints": len(losses)}
    for point in LOSS_PERCENTILES:
        summary[f"p{point:g}"] = percentile(losses, point)
    summary["max"] = max(losses) if losses else float("nan")
    summary["mean"] = sum(losses) / len(losses) if losses else float("nan")
    for limit in LOSS_LIMITS:
        summary[f"over_{limit}"] = sum(1 for value in losses if value > limit)
    for margin in MARGINS:
        summary[f"rank_{margin}"] = rank(losses, margin)
    return summary


def components(before, after, check):
    """Slack change split into launch clock, data path, capture clock, check time and the rest (CRPR)."""
    launch = after["launch"] - before["launch"]
    data = (after["arrival"] - after["launch"]) - (before["arrival"] - before["launch"])
    capture = after["capture"] - before["capture"]
    margin = after["margin"] - before["margin"]
    rest_after = after["required"] - after["capture"] - after["margin"]
    rest_before = before["required"] - before["capture"] - before["margin"]
    if check == "setup":
        rest_after = after["required"] - after["capture"] + after["margin"]
        rest_before = before["required"] - before["capture"] + before["margin"]
        change = {"launch": -launch, "data": -data, "capture": capture, "check": -margin,
                  "rest": rest_after - rest_before}
    else:
        change = {"launch": launch, "data": data, "capture": -capture, "check": -margin,
                  "rest": -(rest_after - rest_before)}
    return change


def main():
    parser = argparse.ArgumentParser(description="Per-endpoint slack change between stage databases")
    parser.add_argument("--slack", default="build/analysis/parasitics/slack")
    parser.add_argument("--build", default=os.environ.get("BUILD", "build/flow"))
    parser.add_argument("--output", default="build/analysis/parasitics/stage_slack.json")
    parser.add_argument("--near", type=float, default=25.0, help="hold slack at global route counted as near, ps")
    parser.add_argument("--wire-change", type=float, default=0.05, help="net capacitance change counted as reroute, fF")
    arguments = parser.parse_args()

    # CELL AND WIRE CHANGES OF THE ECO
    cells = {stage: read_cells(os.path.join(arguments.slack, f"cells_{stage}.tsv")) for stage, _ in STAGES}
    changed = {}
    for before, after in STEPS:
        names = set()
        for name, (master, _, _) in cells[after].items():
            if name not in cells[before] or cells[before][name][0] != master:
                names.add(name)
        removed = set(cells[before]) - set(cells[after])
        moved = {name for name in cells[after] if name in cells[before] and cells[before][name][1:] != cells[after][name][1:]}
        changed[(before, after)] = {"cells": names | removed, "new": len(set(cells[after]) - set(cells[before])),
                                    "removed": len(removed), "resized": len(names - (set(cells[after]) - set(cells[before]))),
                                    "moved": len(moved)}
    route_caps = spef_net_caps(os.path.join(arguments.build, "5_2_route.spef"))
    eco_caps = spef_net_caps(os.path.join(arguments.build, "5_3_eco.spef"))
    rewired = {name for name, cap in eco_caps.items()
               if name not in route_caps or abs(cap - route_caps[name]) > arguments.wire_change}

    results = {"changes": {f"{before}->{after}": {key: value for key, value in change.items() if key != "cells"}
                           for (before, after), change in changed.items()},
               "rewired_nets": len(rewired), "sets": {}}

    # ENDPOINT SETS
    # Scan hops are the SI pins, functional endpoints every other pin, both timed in func mode. In shift mode the
    # flops behind clock gates see no rising clock edge in OpenSTA, so the shift sessions cover only part of the
    # hops and serve as a cross-check of the func-mode figures.
    results["shift_check"] = {}
    for check, corner in (("hold", "FF"), ("setup", "SS")):
        func_tables = {}
        for stage, parasitics in STAGES:
            func_tables[stage] = read_slack(os.path.join(arguments.slack, f"{stage}_{parasitics}_{corner}_func_{check}.tsv"))
            shift = read_slack(os.path.join(arguments.slack, f"{stage}_{parasitics}_{corner}_shift_{check}.tsv"))
            hops = {name: row for name, row in shift.items() if name.endswith("/SI")}
            shared = set(hops) & set(func_tables[stage])
            differences = [hops[name]["slack"] - func_tables[stage][name]["slack"] for name in shared]
            results["shift_check"][f"{stage} {check}"] = {
                "func_hops": sum(1 for name in func_tables[stage] if name.endswith("/SI")),
                "shift_hops": len(hops), "shift_endpoints": len(shift), "shared": len(shared),
                "worst_shift_hop": min(row["slack"] for row in hops.values()) if hops else None,
                "largest_difference": max((abs(value) for value in differences), default=None),
                "median_difference": percentile(differences, 50) if differences else None}
        for kind in ("functional", "scan hop"):
            tables = {}
            for stage, rows in func_tables.items():
                if kind == "scan hop":
                    rows = {name: row for name, row in rows.items() if name.endswith("/SI")}
                else:
                    rows = {name: row for name, row in rows.items() if not name.endswith("/SI")}
                if not rows:
                    raise InputError(f"no {kind} endpoint at {stage} {corner}")
                tables[stage] = rows
            mode = "func"
            common = set.intersection(*(set(rows) for rows in tables.values()))
            entry = {"corner": corner, "mode": mode, "endpoints": {stage: len(rows) for stage, rows in tables.items()},
                     "joined": len(common), "worst": {stage: min(row["slack"] for row in rows.values())
                                                      for stage, rows in tables.items()},
                     "steps": {}}
            for before, after in STEPS:
                losses = []
                by_class = {"unchanged": [], "rewired": [], "eco cells": []}
                parts = {key: [] for key in ("launch", "data", "capture", "check", "rest")}
                near = []
                top = []
                for name in common:
                    first = tables[before][name]
                    second = tables[after][name]
                    loss = first["slack"] - second["slack"]
                    losses.append(loss)
                    if after == "5_3_eco":
                        path_cells = set(second["instances"]) | set(first["instances"])
                        if path_cells & changed[(before, after)]["cells"]:
                            by_class["eco cells"].append(loss)
                        elif set(second["nets"]) & rewired:
                            by_class["rewired"].append(loss)
                        else:
                            by_class["unchanged"].append(loss)
                    change = components(first, second, check)
                    for key, value in change.items():
                        parts[key].append(-value)
                    top.append((loss, name, change))
                    if check == "hold" and tables["5_1_grt"][name]["slack"] < arguments.near:
                        near.append(loss)
                step = {"all": loss_summary(losses)}
                if after == "5_3_eco":
                    step["classes"] = {key: loss_summary(values) for key, values in by_class.items() if values}
                if near:
                    step["near"] = loss_summary(near)
                step["mean_loss_parts"] = {key: sum(values) / len(values) for key, values in parts.items()}
                top.sort(reverse=True)
                cut = top[:max(1, len(top) // 100)]
                step["top_percent_loss_parts"] = {key: -sum(item[2][key] for item in cut) / len(cut) for key in parts}
                step["worst"] = [{"endpoint": name, "loss": loss, "parts": {key: -value for key, value in change.items()}}
                                 for loss, name, change in top[:5]]
                misses = [name for name in common if tables[after][name]["slack"] < 0]
                step["misses_after"] = len(misses)
                step["misses_after_from"] = sorted(tables[before][name]["slack"] for name in misses)[:10]
                entry["steps"][f"{before}->{after}"] = step
            results["sets"][f"{check} {kind}"] = entry

    with open(arguments.output, "w") as handle:
        json.dump(results, handle, indent=1)
    print_tables(results)


def print_tables(results):
    for label, entry in results["sets"].items():
        print(f"\n{label} ({entry['corner']} {entry['mode']}): endpoints {entry['endpoints']}, joined {entry['joined']}")
        print("  worst slack " + ", ".join(f"{stage} {value:.2f}" for stage, value in entry["worst"].items()))
        for step, data in entry["steps"].items():
            summary = data["all"]
            print(f"  {step:22s} " + " ".join(f"p{point:g} {summary[f'p{point:g}']:6.2f}" for point in LOSS_PERCENTILES)
                  + f" max {summary['max']:6.2f} >5 {summary['over_5']} >10 {summary['over_10']} >15 {summary['over_15']}"
                  + f" rank10 {summary['rank_10']:.2f}% rank15 {summary['rank_15']:.2f}% misses {data['misses_after']}")
            for key in ("classes",):
                for name, values in data.get(key, {}).items():
                    print(f"     {name:18s} n {values['endpoints']:6d} p50 {values['p50']:6.2f} p99 {values['p99']:6.2f}"
                          f" p99.9 {values['p99.9']:6.2f} max {values['max']:6.2f} >10 {values['over_10']}")
            if "near" in data:
                values = data["near"]
                print(f"     near (grt < 25) n {values['endpoints']:6d} p50 {values['p50']:6.2f} p99 {values['p99']:6.2f}"
                      f" max {values['max']:6.2f} >10 {values['over_10']}")
            print("     mean parts " + " ".join(f"{key} {value:.2f}" for key, value in data["mean_loss_parts"].items()))
            print("     top 1% parts " + " ".join(f"{key} {value:.2f}" for key, value in data["top_percent_loss_parts"].items()))


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"stage_slack: {error}", file=sys.stderr)
        sys.exit(1)
