import argparse
import re
import sys

from views import ViewError, liberty_cell_pins, read_lef_macro

TOP = "pavia_efe"
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:wire\s+|reg\s+|logic\s+)?(?:signed\s+)?"
                         r"(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(" + IDENTIFIER + r"(?:\s*,\s*" + IDENTIFIER + r")*)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def bits(name, first, last):
    if first is None:
        return [name]
    first, last = int(first), int(last)
    step = 1 if last >= first else -1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


def netlist_ports(path):
    """Bit-level ports of the top module as {name: direction}."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = [match for match in re.finditer(r"\bmodule\s+(" + IDENTIFIER + r")", text) if plain(match.group(1)) == TOP]
    if len(modules) != 1:
        raise ViewError(f"{path} holds {len(modules)} modules named {TOP}")
    start = modules[0].end()
    end = text.find("endmodule", start)
    if end < 0:
        raise ViewError(f"module {TOP} has no endmodule")
    body = text[start:end]

    header = re.match(r"\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", body, flags=re.S)
    if not header:
        raise ViewError(f"cannot read the port list of module {TOP}")
    # A port list that holds directions is ANSI style and declares the ports itself.
    if DECLARATION.search(header.group(1)):
        declarations = header.group(1)
        order = None
    else:
        order = [plain(name.strip()) for name in header.group(1).split(",") if name.strip()]
        declarations = ";".join(statement for statement in body[header.end():].split(";")
                                if re.match(r"\s*(input|output|inout)\b", statement))

    ports = {}
    for match in DECLARATION.finditer(declarations):
        direction, first, last, names = match.groups()
        for name in re.split(r"\s*,\s*", names.strip()):
            name = plain(name)
            if name in ports or any(bit in ports for bit in bits(name, first, last)):
                raise ViewError(f"port {name} is declared twice")
            for bit in bits(name, first, last):
                ports[bit] = direction
    if order is not None:
        declared = {re.sub(r"\[-?\d+\]$", "", bit) for bit in ports}
        undeclared = [name for name in order if name not in declared]
        unlisted = sorted(declared - set(order))
        if undeclared or unlisted:
            raise ViewError(f"ports without a direction {undeclared[:4]}, directions of unlisted ports {unlisted[:4]}")
    if not ports:
        raise ViewError(f"module {TOP} has no ports")
    return ports


def compare(name, reference, other):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(bit for bit in set(reference) & set(other) if reference[bit] != other[bit])
    faults = []
    if missing:
        faults.append(f"{len(missing)} netlist ports missing from the {name} ({', '.join(missing[:4])})")
    if extra:
        faults.append(f"{len(extra)} {name} pins not in the netlist ({', '.join(extra[:4])})")
    if turned:
        faults.append(f"{len(turned)} directions differ from the {name} "
                      f"({', '.join(f'{bit} {reference[bit]}/{other[bit]}' for bit in turned[:4])})")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", required=True)
    arguments = parser.parse_args()

    try:
        ports = netlist_ports(arguments.netlist)
        macro = read_lef_macro(arguments.lef, TOP)
        liberty_pins, liberty_supplies = liberty_cell_pins(arguments.liberty, TOP)
    except (OSError, ViewError) as error:
        print(f"FAIL ports: cannot read the views: {error}")
        return 1

    # Supplies are left out, because the netlist has no supply ports: the LEF's POWER and GROUND pins and the
    # Liberty's pg_pin groups. A supply written into the Liberty as a plain pin stays in, and fails.
    supplies = sorted(name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND"))
    lef_pins = {name: pin["direction"] for name, pin in macro["pins"].items() if name not in supplies}
    liberty_pins = {name: direction for name, direction in liberty_pins.items() if name not in liberty_supplies}

    faults = compare("LEF", ports, lef_pins) + compare("Liberty", ports, liberty_pins)
    widths = {}
    for bit in ports:
        base = re.sub(r"\[-?\d+\]$", "", bit)
        widths[base] = widths.get(base, 0) + 1
    print(f"Netlist {arguments.netlist}: {len(widths)} ports, {len(ports)} bits, "
          f"{sum(1 for direction in ports.values() if direction == 'input')} input bits")
    if faults:
        print(f"FAIL ports: {'; '.join(faults)}")
        return 1
    print(f"PASS ports: {len(ports)} port bits of module {TOP} equal the LEF and Liberty pins in name and direction, "
          f"supplies {', '.join(supplies)} left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
