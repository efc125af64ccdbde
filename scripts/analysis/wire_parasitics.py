#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from stage_slack import InputError, loss_summary, percentile, read_slack

LENGTH_BINS = [("under 10 um", 0.0, 10.0), ("10 to 50 um", 10.0, 50.0), ("over 50 um", 50.0, float("inf"))]
ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
LAYER = re.compile(r"^(M[0-9]+|Pad)$")
VIA_LAYERS = re.compile(r"^VIA([0-9])([0-9])")


def plain(name):
    return name.replace("\\", "")


def read_wire_rc(path):
    """Signal and clock wire RC and layer RC of the platform's setRC.tcl: fF/um and ohm/um."""
    if not os.path.exists(path):
        raise InputError(f"missing {path}")
    found = {"layers": {}}
    for line in open(path):
        words = line.split()
        if len(words) < 2 or words[0] not in ("set_wire_rc", "set_layer_rc"):
            continue
        options = {words[index]: words[index + 1] for index in range(1, len(words) - 1) if words[index].startswith("-")}
        if "-capacitance" not in options and "-via" not in options:
            continue
        resistance = 1e3 * float(options["-resistance"])
        if words[0] == "set_wire_rc":
            kind = "signal" if "-signal" in words else "clock"
            found[kind] = (float(options["-capacitance"]), resistance)
        elif "-layer" in options:
            found["layers"][options["-layer"]] = (float(options["-capacitance"]), resistance)
    if "signal" not in found or "clock" not in found:
        raise InputError(f"{path}: no set_wire_rc for signal and clock wires")
    return found


def read_def_wires(path):
    """Routed length in um by layer and via count of every regular net of a DEF."""
    if not os.path.exists(path):
        raise InputError(f"missing {path}")
    scale = None
    nets = {}
    in_nets = False
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            statement.extend(line.split())
            if statement and statement[-1] == ";":
                name, layers, vias = parse_net(statement, number, path)
                nets[plain(name)] = (layers, vias)
                statement = []
    if scale is None or not in_nets or not nets:
        raise InputError(f"{path}: no UNITS or no NETS section")
    if statement:
        raise InputError(f"{path}: net statement without its closing semicolon")
    return {name: ({layer: length / scale for layer, length in layers.items()}, vias)
            for name, (layers, vias) in nets.items()}


def parse_net(tokens, number, path):
    if tokens[0] != "-":
        raise InputError(f"{path}:{number}: net statement starts with {tokens[0]}")
    name = tokens[1]
    layers = {}
    vias = 0
    layer = None
    previous = None
    routing = False
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token in ROUTING_KEYWORDS or token == "NEW":
            routing = True
            layer = tokens[index + 1]
            if not LAYER.match(layer):
                raise InputError(f"{path}:{number}: net {name}: no layer after {token}")
            previous = None
            index += 2
            continue
        if token == "+":
            routing = tokens[index + 1] in ROUTING_KEYWORDS
            index += 1
            continue
        if not routing:
            index += 1
            continue
        if token in ("RECT", "VIRTUAL"):
            close = tokens.index(")", index)
            if token == "VIRTUAL":
                previous = (int(tokens[index + 2]), int(tokens[index + 3]))
            index = close + 1
            continue
        if token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
            continue
        if token == "TAPER":
            index += 1
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise InputError(f"{path}:{number}: net {name}: point ( {' '.join(values)} )")
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None:
                layers[layer] = layers.get(layer, 0) + abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            index = close + 1
            continue
        if token == ";":
            break
        match = VIA_LAYERS.match(token)
        if match:
            vias += 1
            low, high = f"M{match.group(1)}", f"M{match.group(2)}"
            layer = high if layer == low else low
            index += 1
            continue
        raise InputError(f"{path}:{number}: net {name}: unexpected {token}")
    return name, layers, vias


def read_spef(path):
    """Total, grounded and coupling capacitance in fF and summed resistance in ohm of every net of a SPEF."""
    if not os.path.exists(path):
        raise InputError(f"missing {path}")
    names = {}
    nets = {}
    c_scale = r_scale = None
    section = None
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                c_scale = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
            elif head == "*R_UNIT":
                r_scale = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
            elif head == "*NAME_MAP":
                section = "map"
            elif head in ("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                section = head
            elif head == "*D_NET":
                key = words[1]
                current = {"total": float(words[2]), "ground": 0.0, "coupling": 0.0, "resistance": 0.0,
                           "resistors": 0}
                nets[plain(names.get(key, key))] = current
                section = None
            elif head in ("*CONN", "*CAP", "*RES"):
                section = head
            elif head == "*END":
                current = None
                section = None
            elif section == "map" and head.startswith("*"):
                if len(words) != 2:
                    raise InputError(f"{path}:{number}: name map line {line.strip()}")
                names[head] = words[1]
            elif section == "*CAP" and current is not None:
                if len(words) == 3:
                    current["ground"] += float(words[2])
                elif len(words) == 4:
                    current["coupling"] += float(words[3])
                else:
                    raise InputError(f"{path}:{number}: capacitor line {line.strip()}")
            elif section == "*RES" and current is not None:
                if len(words) != 4:
                    raise InputError(f"{path}:{number}: resistor line {line.strip()}")
                current["resistance"] += float(words[3])
                current["resistors"] += 1
    if c_scale is None or r_scale is None or not nets:
        raise InputError(f"{path}: no *C_UNIT, *R_UNIT or *D_NET")
    for values in nets.values():
        for key in ("total", "ground", "coupling"):
            values[key] *= c_scale
        values["resistance"] *= r_scale
    return nets


def read_net_table(path):
    if not os.path.exists(path):
        raise InputError(f"missing {path}")
    columns = ["net", "type", "driver", "driver_cell", "loads", "pin_cap", "span", "guided"]
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            raise InputError(f"{path}: header is not {' '.join(columns)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise InputError(f"{path}:{number}: {len(fields)} fields, expected {len(columns)}")
            try:
                table[plain(fields[0])] = {"type": fields[1], "driver_cell": fields[3], "loads": int(fields[4]),
                                           "pin_cap": float(fields[5]), "span": float(fields[6]),
                                           "guided": int(fields[7])}
            except ValueError as error:
                raise InputError(f"{path}:{number}: {error}")
    if not table:
        raise InputError(f"{path}: no net")
    return table


def spread(values):
    if not values:
        return {"nets": 0}
    return {"nets": len(values), "median": percentile(values, 50), "p90": percentile(values, 90),
            "p10": percentile(values, 10), "p99": percentile(values, 99), "max": max(values)}


def least_squares(rows, target):
    """Per-layer and per-via coefficients of target over the signal nets, from the normal equations."""
    keys = sorted({layer for row in rows for layer in row["layers"]}) + ["via"]
    size = len(keys)
    matrix = [[0.0] * size for _ in range(size)]
    vector = [0.0] * size
    for row in rows:
        values = [row["layers"].get(key, 0.0) for key in keys[:-1]] + [float(row["vias"])]
        for i in range(size):
            vector[i] += values[i] * row[target]
            for j in range(size):
                matrix[i][j] += values[i] * values[j]
    for column in range(size):
        pivot = max(range(column, size), key=lambda index: abs(matrix[index][column]))
        if abs(matrix[pivot][column]) < 1e-12:
            raise InputError(f"no fit for {keys[column]}")
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        vector[column], vector[pivot] = vector[pivot], vector[column]
        for index in range(size):
            if index != column:
                factor = matrix[index][column] / matrix[column][column]
                for j in range(column, size):
                    matrix[index][j] -= factor * matrix[column][j]
                vector[index] -= factor * vector[column]
    return {key: vector[index] / matrix[index][index] for index, key in enumerate(keys)}


def length_bin(length):
    for label, low, high in LENGTH_BINS:
        if low <= length < high:
            return label
    raise InputError(f"length {length} in no bin")


def main():
    parser = argparse.ArgumentParser(description="Extracted against estimated wire parasitics of the final database")
    parser.add_argument("--build", default=os.environ.get("BUILD", "build/flow"))
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--wires", default="build/analysis/parasitics/wires")
    parser.add_argument("--slack", default="build/analysis/parasitics/slack")
    parser.add_argument("--output", default="build/analysis/parasitics/wire_parasitics.json")
    parser.add_argument("--def-file", help="routed DEF, by default the stage's own")
    parser.add_argument("--spef-file", help="extracted SPEF, by default the stage's own")
    arguments = parser.parse_args()

    rc = read_wire_rc(os.path.join(arguments.flow_home, "platforms/asap7/setRC.tcl"))
    wires = read_def_wires(arguments.def_file or os.path.join(arguments.build, f"{arguments.stage}.def"))
    extracted = read_spef(arguments.spef_file or os.path.join(arguments.build, f"{arguments.stage}.spef"))
    table = read_net_table(os.path.join(arguments.wires, f"{arguments.stage}_nets.tsv"))
    estimates = {}
    for kind in ("placement", "global_routing"):
        path = os.path.join(arguments.wires, f"{arguments.stage}_{kind}.spef")
        if os.path.exists(path):
            estimates[kind] = read_spef(path)
    if "placement" not in estimates:
        raise InputError(f"no placement estimate in {arguments.wires}")

    # PER NET
    # The SPEF is written without pin capacitance (PIN_CAP NONE), so its totals are wire capacitance, ground and
    # coupling. The per-micron figures of the estimate take the routed length, and its resistance carries no via.
    # The flow's common settings estimate clock wires with the M5 layer figures, not the platform's clock RC.
    signal_c, signal_r = rc["signal"]
    clock_c, clock_r = rc["layers"]["M5"]
    rows = []
    missing = {"def": 0, "spef": 0}
    for name, info in table.items():
        if name not in wires:
            missing["def"] += 1
            continue
        if name not in extracted:
            missing["spef"] += 1
            continue
        layers, vias = wires[name]
        length = sum(layers.values())
        if length <= 0:
            continue
        unit_c, unit_r = (clock_c, clock_r) if info["type"] == "CLOCK" else (signal_c, signal_r)
        net = extracted[name]
        row = {"net": name, "type": info["type"], "length": length, "vias": vias, "layers": layers,
               "layer": max(layers, key=layers.get), "c": net["total"], "coupling": net["coupling"],
               "r": net["resistance"], "c_rc": unit_c * length, "r_rc": unit_r * length,
               "pin_cap": info["pin_cap"], "span": info["span"]}
        row["c_span"] = unit_c * info["span"]
        row["c_layer"] = sum(rc["layers"][layer][0] * value for layer, value in layers.items() if layer in rc["layers"])
        row["r_layer"] = sum(rc["layers"][layer][1] * value for layer, value in layers.items() if layer in rc["layers"])
        for kind, values in estimates.items():
            if name in values:
                row[f"c_{kind}"] = values[name]["total"]
                row[f"r_{kind}"] = values[name]["resistance"]
        rows.append(row)
    if not rows:
        raise InputError("no net with routed wires found in both the DEF and the SPEF")

    def ratios(selected, numerator, denominator):
        return [row[numerator] / row[denominator] for row in selected if row.get(denominator, 0) > 0]

    results = {"wire_rc": {"signal_fF_per_um": signal_c, "signal_ohm_per_um": signal_r, "clock": [clock_c, clock_r],
                           "layers": rc["layers"]},
               "nets": {"table": len(table), "compared": len(rows), "missing": missing}}
    groups = {}
    signal = [row for row in rows if row["type"] == "SIGNAL"]
    for row in signal:
        groups.setdefault(("layer", row["layer"]), []).append(row)
        groups.setdefault(("length", length_bin(row["length"])), []).append(row)
        groups.setdefault(("all", "signal"), []).append(row)
    groups[("all", "clock")] = [row for row in rows if row["type"] == "CLOCK"]
    results["groups"] = []
    for (axis, label), selected in sorted(groups.items(), key=lambda item: (item[0][0], item[0][1])):
        entry = {"axis": axis, "group": label, "nets": len(selected),
                 "length_um": sum(row["length"] for row in selected),
                 "c_per_um": sum(row["c"] for row in selected) / max(1e-9, sum(row["length"] for row in selected)),
                 "detour": spread(ratios(selected, "length", "span")),
                 "c_span": spread(ratios(selected, "c", "c_span")),
                 "c_rc": spread(ratios(selected, "c", "c_rc")), "r_rc": spread(ratios(selected, "r", "r_rc")),
                 "c_layer": spread(ratios(selected, "c", "c_layer")), "r_layer": spread(ratios(selected, "r", "r_layer")),
                 "coupling_share": spread([row["coupling"] / row["c"] for row in selected if row["c"] > 0])}
        for kind in estimates:
            entry[f"c_{kind}"] = spread(ratios(selected, "c", f"c_{kind}"))
            entry[f"r_{kind}"] = spread(ratios(selected, "r", f"r_{kind}"))
        results["groups"].append(entry)
    fitted = [row for row in signal if "M1" not in row["layers"]]
    results["fit"] = {"nets": len(fitted), "ohm": least_squares(fitted, "r"), "fF": least_squares(fitted, "c"),
                      "vias_per_um": sum(row["vias"] for row in fitted) / sum(row["length"] for row in fitted)}
    longest = sorted(signal, key=lambda row: row["length"], reverse=True)[:10]
    long_nets = [row for row in signal if row["length"] >= 50.0]
    results["most_over_estimate"] = [
        {key: row.get(key) for key in ("net", "length", "span", "layer", "c", "c_rc", "c_span", "c_placement",
                                       "c_global_routing")}
        for row in sorted(long_nets, key=lambda row: row["c"] / row["c_span"] if row["span"] > 0 else 0,
                          reverse=True)[:10]]
    results["longest"] = [{key: row.get(key) for key in ("net", "length", "span", "layer", "c", "c_rc", "c_global_routing",
                                                         "c_placement", "r", "r_rc", "coupling")} for row in longest]
    results["named"] = [{key: row.get(key) for key in ("net", "length", "span", "layer", "c", "c_rc", "c_global_routing", "r")}
                        for row in rows if row["net"] in ("net3688", "eco_wire_1")]

    # TIMING
    # Slack on each estimate less slack on the extracted SPEF: positive where the estimate is optimistic.
    lengths = {row["net"]: row["length"] for row in rows}
    results["timing"] = {}
    for check, corner in (("hold", "FF"), ("setup", "SS")):
        reference = read_slack(os.path.join(arguments.slack, f"{arguments.stage}_spef_{corner}_func_{check}.tsv"))
        for kind in ("placement", "global_routing"):
            path = os.path.join(arguments.slack, f"{arguments.stage}_{kind}_{corner}_func_{check}.tsv")
            if not os.path.exists(path):
                results["timing"][f"{check} {kind}"] = "not run"
                continue
            estimate = read_slack(path)
            split = {}
            for name in set(reference) & set(estimate):
                kind_label = "scan hop" if name.endswith("/SI") else "functional"
                path_nets = [plain(net) for net in reference[name]["nets"]]
                longest_net = max((lengths.get(net, 0.0) for net in path_nets), default=0.0)
                difference = estimate[name]["slack"] - reference[name]["slack"]
                for key in ((kind_label, "all"), (kind_label, length_bin(longest_net))):
                    split.setdefault(key, []).append(difference)
            entry = {}
            for (kind_label, label), values in sorted(split.items()):
                entry[f"{kind_label} {label}"] = dict(loss_summary(values), min=min(values))
            entry["worst_reference"] = min(row["slack"] for row in reference.values())
            entry["worst_estimate"] = min(row["slack"] for row in estimate.values())
            results["timing"][f"{check} {kind}"] = entry

    with open(arguments.output, "w") as handle:
        json.dump(results, handle, indent=1)
    print(json.dumps(results, indent=1)[:20000])


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"wire_parasitics: {error}", file=sys.stderr)
        sys.exit(1)
