import re
from decimal import Decimal


class ViewError(Exception):
    pass


# LEF
def read_lef_macro(path, macro_name):
    """Size and pins of one macro. Each pin has direction, use and a list of (layer, x1, y1, x2, y2) in um."""
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    tokens = text.replace(";", " ; ").split()
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    while position < len(tokens):
        if tokens[position] == "MACRO" and tokens[position + 1] == macro_name:
            position += 2
            break
        position += 1
    else:
        raise ViewError(f"no MACRO {macro_name} in {path}")

    macro = {"size": None, "pins": {}}
    while True:
        if position >= len(tokens):
            raise ViewError(f"MACRO {macro_name} has no END in {path}")
        word = tokens[position]
        if word == "END":
            if tokens[position + 1] != macro_name:
                raise ViewError(f"unexpected END {tokens[position + 1]} in MACRO {macro_name}")
            break
        if word == "PIN":
            name = tokens[position + 1]
            position += 2
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            while tokens[position] != "END":
                if tokens[position] == "PORT":
                    position += 1
                    layer = None
                    while tokens[position] != "END":
                        words = statement()
                        if words[0] == "LAYER":
                            layer = words[1]
                        elif words[0] == "RECT":
                            if layer is None or len(words) < 5:
                                raise ViewError(f"pin {name}: RECT without a layer or corners")
                            pin["shapes"].append((layer, *[Decimal(value) for value in words[-4:]]))
                        elif words[0] in ("POLYGON", "VIA", "PATH"):
                            raise ViewError(f"pin {name}: {words[0]} geometry is not handled")
                    position += 1
                    continue
                words = statement()
                if words[0] == "DIRECTION":
                    pin["direction"] = words[1].lower()
                elif words[0] == "USE":
                    pin["use"] = words[1].upper()
            if tokens[position + 1] != name:
                raise ViewError(f"pin {name} ends with END {tokens[position + 1]}")
            position += 2
            macro["pins"][name] = pin
        elif word == "OBS":
            position = tokens.index("END", position) + 1
        else:
            words = statement()
            if words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise ViewError(f"cannot read SIZE {' '.join(words[1:])}")
                macro["size"] = (Decimal(words[1]), Decimal(words[3]))
    if macro["size"] is None:
        raise ViewError(f"MACRO {macro_name} has no SIZE")
    return macro


# LIBERTY
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!*/$]+|[(){}:;,]|\n')


def read_liberty_groups(path):
    """Group tree of a Liberty file as nested dicts: type, names, attributes, complex attributes and groups."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = []
    line = 1
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group()
        if token == "\n":
            line += 1
            tokens.append(("\n", line))
        else:
            tokens.append((token, line))
    leftover = LIBERTY_TOKEN.sub("", text).strip()
    if leftover:
        raise ViewError(f"unexpected characters {leftover[:20]!r} in {path}")
    tokens = [token for token in tokens if token[0] != "\n"] + [("", line)]
    position = 0

    def take(expected=None):
        nonlocal position
        token, token_line = tokens[position]
        if expected is not None and token != expected:
            raise ViewError(f"{path}:{token_line}: expected {expected!r}, found {token!r}")
        position += 1
        return token, token_line

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def body(group):
        while tokens[position][0] != "}":
            name, name_line = take()
            if not name or not re.match(r"[A-Za-z_]", name):
                raise ViewError(f"{path}:{name_line}: unexpected {name!r}")
            if tokens[position][0] == ":":
                take(":")
                value, _ = take()
                # OpenROAD leaves the semicolon off some attributes, so a line break also ends one.
                while tokens[position][1] == name_line and tokens[position][0] not in (";", "}"):
                    value += " " + take()[0]
                if tokens[position][0] == ";":
                    take(";")
                group["attributes"][name] = unquote(value)
            elif tokens[position][0] == "(":
                take("(")
                arguments = []
                while tokens[position][0] != ")":
                    token, token_line = take()
                    if not token:
                        raise ViewError(f"{path}:{token_line}: unclosed parenthesis")
                    if token != ",":
                        arguments.append(unquote(token))
                take(")")
                if tokens[position][0] == "{":
                    take("{")
                    child = {"type": name, "names": arguments, "attributes": {}, "complex": {}, "groups": []}
                    body(child)
                    take("}")
                    group["groups"].append(child)
                else:
                    # A complex attribute, such as an index or a unit.
                    group["complex"].setdefault(name, []).append(arguments)
                    if tokens[position][0] == ";":
                        take(";")
            else:
                raise ViewError(f"{path}:{name_line}: cannot read the statement at {name!r}")

    top = {"type": "", "names": [], "attributes": {}, "complex": {}, "groups": []}
    tokens[-1] = ("}", line)
    try:
        body(top)
    except IndexError:
        raise ViewError(f"{path}: unbalanced braces")
    if position != len(tokens) - 1:
        raise ViewError(f"{path}:{tokens[position][1]}: unbalanced braces")
    return top


def liberty_cell_pins(path, cell_name):
    """Bit-level pins of one cell as {name: direction}, and its pg_pin groups as {name: pg_type}."""
    top = read_liberty_groups(path)
    libraries = [group for group in top["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path} holds {len(libraries)} library groups")
    library = libraries[0]
    bus_types = {}
    for group in library["groups"]:
        if group["type"] == "type":
            attributes = group["attributes"]
            try:
                bus_types[group["names"][0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
            except (KeyError, ValueError, IndexError):
                raise ViewError(f"type {group['names']} has no readable bit_from and bit_to")
    cells = [group for group in library["groups"] if group["type"] == "cell" and group["names"] == [cell_name]]
    if len(cells) != 1:
        raise ViewError(f"{path} holds {len(cells)} cells named {cell_name}")

    pins = {}
    supplies = {}
    for group in cells[0]["groups"]:
        if group["type"] == "pg_pin":
            for name in group["names"]:
                supplies[name] = group["attributes"].get("pg_type")
        elif group["type"] == "pin":
            for name in group["names"]:
                pins[name] = group["attributes"].get("direction")
        elif group["type"] in ("bus", "bundle"):
            if group["type"] == "bundle":
                raise ViewError(f"bundle {group['names']} is not handled")
            name = group["names"][0]
            bus_type = group["attributes"].get("bus_type")
            if bus_type not in bus_types:
                raise ViewError(f"bus {name} has unknown bus_type {bus_type}")
            first, last = bus_types[bus_type]
            step = 1 if last >= first else -1
            bits = [f"{name}[{index}]" for index in range(first, last + step, step)]
            for bit in bits:
                pins[bit] = group["attributes"].get("direction")
            for member in group["groups"]:
                if member["type"] != "pin":
                    continue
                for member_name in member["names"]:
                    if member_name not in bits:
                        raise ViewError(f"bus {name} holds pin {member_name} outside its range")
                    pins[member_name] = member["attributes"].get("direction", pins[member_name])
    missing_direction = [name for name, direction in pins.items() if direction is None]
    if missing_direction:
        raise ViewError(f"pins without a direction: {', '.join(missing_direction[:4])}")
    return pins, supplies
