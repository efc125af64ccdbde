import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from decimal import Decimal

import klayout.db as kdb

from views import ViewError, read_lef_macro

TOP = "pavia_efe"
ITEMS = ("top_cell", "bbox", "labels")


def label_layers(technology):
    """Label layer of each metal as {metal: (layer, datatype)}, from the LEF/DEF layer map that wrote the GDS."""
    root = ElementTree.parse(technology).getroot()
    layer_map = root.findtext("reader-options/lefdef/layer-map")
    if not layer_map:
        raise ViewError(f"no LEF/DEF layer map in {technology}")
    pairs = {}
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", layer_map):
        if re.fullmatch(r"M\d+\.LABEL", name):
            pairs[name[:-len(".LABEL")]] = (int(layer), int(datatype))
    if not pairs:
        raise ViewError(f"no .LABEL layers in the layer map of {technology}")
    return pairs


def to_units(value, dbu):
    units = value / Decimal(str(dbu))
    if units != units.to_integral_value():
        raise ViewError(f"{value} um is off the GDS grid of {dbu} um")
    return int(units)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--technology", required=True)
    arguments = parser.parse_args()

    try:
        layers = label_layers(arguments.technology)
        macro = read_lef_macro(arguments.lef, TOP)
        layout = kdb.Layout()
        layout.read(arguments.gds)
    except (OSError, RuntimeError, ElementTree.ParseError, ViewError) as error:
        for item in ITEMS:
            print(f"FAIL {item}: cannot read the views: {error}")
        return 1
    print(f"GDS {arguments.gds}: {layout.cells()} cells, database unit {layout.dbu} um")
    print("Pin label layers: " + ", ".join(f"{metal} {layer}/{datatype}" for metal, (layer, datatype) in layers.items()))
    failed = False

    # TOP CELL
    tops = [cell.name for cell in layout.top_cells()]
    if tops == [TOP]:
        print(f"PASS top_cell: the single top cell is {TOP}")
    else:
        print(f"FAIL top_cell: top cells {tops}, expected {TOP} alone")
        failed = True
    top = layout.cell(TOP)

    # BOUNDING BOX
    width, height = macro["size"]
    die = kdb.Box(0, 0, to_units(width, layout.dbu), to_units(height, layout.dbu))
    if top is None:
        print(f"FAIL bbox: no cell {TOP}")
        failed = True
    elif top.bbox() == die:
        print(f"PASS bbox: {TOP} spans {top.dbbox()}, the die of the LEF")
    else:
        print(f"FAIL bbox: {TOP} spans {top.dbbox()}, the LEF die is {die.to_dtype(layout.dbu)}")
        failed = True

    # LABELS
    # A port's label is a text of its own name in the top cell, on the label layer of a metal that carries one
    # of its pin rectangles, and placed on that rectangle.
    texts = {}
    if top is not None:
        for metal, (layer, datatype) in layers.items():
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            for shape in top.shapes(index).each(kdb.Shapes.STexts):
                texts.setdefault(shape.text_string, []).append((metal, shape.text_pos))
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unlabelled = []
    for name, pin in sorted(signals.items()):
        rectangles = [(layer, kdb.Box(*[to_units(value, layout.dbu) for value in corners]))
                      for layer, *corners in pin["shapes"]]
        if not any(metal == layer and box.contains(position)
                   for metal, position in texts.get(name, []) for layer, box in rectangles):
            found = ", ".join(f"{metal} {position}" for metal, position in texts.get(name, [])) or "none"
            unlabelled.append(f"{name} (labels found: {found})")
    supply_labels = sorted(name for name in macro["pins"] if name not in signals and name in texts)
    if top is None:
        print(f"FAIL labels: no cell {TOP}")
        failed = True
    elif not signals:
        print(f"FAIL labels: no signal pins in {arguments.lef}")
        failed = True
    elif unlabelled:
        print(f"FAIL labels: {len(unlabelled)} of {len(signals)} signal ports lack a label on their pin: "
              + ", ".join(unlabelled[:4]))
        failed = True
    else:
        print(f"PASS labels: {len(signals)} signal ports are labelled on their pin layer and rectangle "
              f"(supplies labelled: {', '.join(supply_labels) or 'none'})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
