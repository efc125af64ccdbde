import argparse

import klayout.db as db
import klayout.lay as lay

# CLASSES AND COLOURS
# Cell classes as written by scripts/floorplan_boxes.tcl, listed in drawing order, the lane registers last.
CELLS = [
    ("other", 0xA0A0A0, "other"),
    ("buffers", 0xF4C6E2, "clock tree, buffers"),
    ("lane_logic", 0xC9D6EC, "lane logic, shifters"),
    ("decoder", 0x7B3FB0, "other decoder logic"),
    ("loader", 0x2CA02C, "u_loader"),
    ("bias", 0xD62728, "u_bias"),
    ("generators", 0xFF8C1A, "g_gen[*]"),
    ("failure", 0xE8C000, "u_failure"),
    ("registers", 0x17BECF, "u_regs, u_seq, u_cdc_*"),
    ("lane_even", 0x1F4FBF, None),
    ("lane_odd", 0x5FB4F5, None),
]
LEGEND_ORDER = ["lane_logic", "decoder", "loader", "bias", "generators", "failure", "registers", "buffers", "other"]
PINS = [
    ("cap", 0x1F4FBF, "cap_*"),
    ("res", 0x7B3FB0, "res_*"),
    ("load", 0x2CA02C, "load_*"),
    ("apb", 0x17BECF, "apb_*"),
    ("scan", 0x8C564B, "scan_*"),
    ("clock", 0xD62728, "clk, rst"),
]
MACRO = 0x4A4A4A
TEXT = 0x202020
MACRO_TEXT = 0xFFFFFF

# SIZES IN UM
PIN_DEPTH = 2.5
PIN_WIDTH = 0.6
LABEL = 3.0
LEGEND = 2.8


def micron_box(fields):
    return db.DBox(*(int(value) / 1000.0 for value in fields))


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("pavia_efe")
        self.colours = []
        self.extent = db.DBox()

    def layer(self, colour):
        if colour not in self.colours:
            self.colours.append(colour)
        return self.layout.layer(self.colours.index(colour) + 1, 0)

    def box(self, colour, box):
        self.top.shapes(self.layer(colour)).insert(box)

    def text(self, colour, string, x, y, height, vertical=False, align="centre"):
        text = db.DText(string, db.DTrans(db.DTrans.R90 if vertical else db.DTrans.R0, db.DVector(x, y)))
        text.size = height
        text.halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter}[align]
        text.valign = db.VAlign.VAlignCenter
        self.top.shapes(self.layer(colour)).insert(text)

        # Texts have no extent in the layout, so the picture is sized from an estimate of each.
        length = text_length(string, height)
        start = -length / 2 if align == "centre" else 0.0
        outline = db.DBox(start, -height / 2, start + length, height / 2)
        if vertical:
            outline = outline.transformed(db.DTrans(db.DTrans.R90))
        self.extent += outline.moved(x, y)

    def save(self, path, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("cell-box-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-font", "2")
        view.show_layout(self.layout, False)
        view.clear_layers()

        # Layers later in the list are painted over earlier ones, and texts take their layer's frame colour.
        for index, colour in enumerate(self.colours):
            properties = lay.LayerPropertiesNode()
            properties.source = f"{index + 1}/0"
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 0
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()

        extent = (self.top.dbbox() + self.extent).enlarged(2.0, 2.0)
        height = round(width * extent.height() / extent.width())
        view.save_image_with_options(path, width, height, 0, 3, 0, extent, False)
        return height


def text_length(string, height):
    return 0.72 * height * len(string)


def runs(pins, key):
    ordered = sorted(pins, key=lambda pin: key(pin[1]))
    groups = []
    for group, box in ordered:
        if groups and groups[-1][0] == group:
            groups[-1][1].append(box)
        else:
            groups.append((group, [box]))
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    die = None
    stripe = None
    macros = []
    cells = {name: [] for name, _, _ in CELLS}
    pins = []
    with open(args.boxes) as boxes:
        for line in boxes:
            kind, *fields = line.split()
            if kind == "die":
                die = micron_box(fields)
            elif kind == "stripe":
                stripe = [int(value) / 1000.0 for value in fields]
            elif kind == "macro":
                macros.append((fields[0], micron_box(fields[1:])))
            elif kind == "cell":
                name = fields[0]
                if name.startswith("lane_") and name[5:].isdigit():
                    name = "lane_odd" if int(name[5:]) % 2 else "lane_even"
                cells[name].append(micron_box(fields[1:]))
            elif kind == "pin":
                pins.append((fields[0], micron_box(fields[1:])))
            else:
                raise SystemExit(f"{args.boxes}: unknown line: {line.strip()}")
    if die is None or stripe is None or not macros or not pins:
        raise SystemExit(f"{args.boxes}: die, stripe, macros or pins missing")

    picture = Picture()
    pin_colour = {group: colour for group, colour, _ in PINS}

    # DIE AND CELLS
    for name, colour, _ in CELLS:
        for box in cells[name]:
            picture.box(colour, box)
    for edge in (db.DBox(die.left, die.bottom, die.right, die.bottom + 0.3),
                 db.DBox(die.left, die.top - 0.3, die.right, die.top),
                 db.DBox(die.left, die.bottom, die.left + 0.3, die.top),
                 db.DBox(die.right - 0.3, die.bottom, die.right, die.top)):
        picture.box(TEXT, edge)

    # MACROS
    # Each macro is labelled with its wrapper instance, vertically where the name does not fit across.
    for path, box in macros:
        picture.box(MACRO, box)
        parts = path.split(".")
        label = parts[-2] if len(parts) > 1 else path
        height = min(LABEL, 0.4 * box.width())
        vertical = text_length(label, height) > 0.9 * box.width()
        picture.text(MACRO_TEXT, label, box.center().x, box.center().y, height, vertical)

    # LANE BANDS
    # Ticks above the north edge mark the 32 slice bands, and lane group m sits under u_post_m and u_v2c_m.
    band = (stripe[1] - stripe[0]) / 32
    for lane in range(33):
        x = stripe[0] + lane * band
        tall = 2.0 if lane % 8 == 0 else 1.0
        picture.box(TEXT, db.DBox(x - 0.15, die.top + 0.5, x + 0.15, die.top + 0.5 + tall))
    for group in range(4):
        x = stripe[0] + (8 * group + 4) * band
        picture.text(TEXT, f"lanes {8 * group}-{8 * group + 7}", x, die.top + 2.5 + 0.6 * LABEL, LABEL)

    # PINS
    # Pins are far smaller than a pixel, so each is drawn as a bar outside the die edge, and every run of one
    # interface is named.
    south = [(group, box) for group, box in pins if box.bottom <= die.bottom + 0.5]
    west = [(group, box) for group, box in pins if box.left <= die.left + 0.5]
    stray = len(pins) - len(south) - len(west)
    if stray:
        raise SystemExit(f"{stray} pins on neither the south nor the west edge")
    for group, box in south:
        x = box.center().x
        picture.box(pin_colour[group], db.DBox(x - PIN_WIDTH / 2, die.bottom - PIN_DEPTH, x + PIN_WIDTH / 2, die.bottom))
    for group, box in west:
        y = box.center().y
        picture.box(pin_colour[group], db.DBox(die.left - PIN_DEPTH, y - PIN_WIDTH / 2, die.left, y + PIN_WIDTH / 2))

    pin_label = {group: text for group, _, text in PINS}
    label_y = die.bottom - PIN_DEPTH - 0.8 * LABEL
    for group, boxes in runs(south, lambda box: box.center().x):
        left = min(box.left for box in boxes)
        right = max(box.right for box in boxes)
        if right - left > 1.2 * text_length(pin_label[group], LABEL):
            picture.text(TEXT, pin_label[group], (left + right) / 2, label_y, LABEL)
    label_x = die.left - PIN_DEPTH - 1.1 * LABEL
    for group, boxes in runs(west, lambda box: box.center().y):
        low = min(box.bottom for box in boxes)
        high = max(box.top for box in boxes)
        picture.text(TEXT, pin_label[group], label_x, (low + high) / 2, LABEL, vertical=True)

    # LEGEND
    colour = {name: value for name, value, _ in CELLS}
    text_of = {name: text for name, _, text in CELLS}
    entries = [([colour["lane_even"], colour["lane_odd"]], "lane registers")]
    entries += [([colour[name]], text_of[name]) for name in LEGEND_ORDER]
    entries += [([MACRO], "SRAM macro")]
    left = die.left - PIN_DEPTH - 1.8 * LABEL
    width = die.right - left
    y = label_y - 2.0 * LEGEND
    for index, (swatches, text) in enumerate(entries):
        x = left + (index % 4) * width / 4
        if index and index % 4 == 0:
            y -= 1.6 * LEGEND
        for swatch, value in enumerate(swatches):
            offset = x + swatch * LEGEND
            picture.box(value, db.DBox(offset, y - LEGEND / 2, offset + LEGEND, y + LEGEND / 2))
        picture.text(TEXT, text, x + len(swatches) * LEGEND + 2.4, y, LEGEND, align="left")

    y -= 1.6 * LEGEND
    picture.text(TEXT, "pins", left, y, LEGEND, align="left")
    indent = text_length("pins", LEGEND) + 2.0
    for index, (_, value, text) in enumerate(PINS):
        x = left + indent + index * (width - indent) / len(PINS)
        picture.box(value, db.DBox(x, y - LEGEND / 2, x + LEGEND, y + LEGEND / 2))
        picture.text(TEXT, text, x + LEGEND + 2.4, y, LEGEND, align="left")

    height = picture.save(args.png_file, args.width)
    print(f"{args.png_file}: {args.width} x {height} pixels, {len(macros)} macros, "
          f"{sum(len(boxes) for boxes in cells.values())} cells, {len(pins)} pins")


if __name__ == "__main__":
    main()
