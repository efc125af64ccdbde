import argparse

import klayout.db as db
import klayout.lay as lay

# CLASSES AND COLOURS
# Cell classes as written by scripts/floorplan_boxes.tcl, drawn in this order with their legend text.
CELLS = [
    ("lane_even", 0x1F4FBF, "lane registers, even lanes"),
    ("lane_odd", 0x5FB4F5, "lane registers, odd lanes"),
    ("lane_logic", 0xC9D6EC, "lane logic and shifters"),
    ("decoder", 0x7B3FB0, "other decoder logic"),
    ("loader", 0x2CA02C, "u_loader"),
    ("bias", 0xD62728, "u_bias"),
    ("generators", 0xFF8C1A, "g_gen[*] generators"),
    ("failure", 0xE8C000, "u_failure"),
    ("registers", 0x17BECF, "u_regs, u_seq, u_cdc_*, u_rst_*"),
    ("buffers", 0xF2B6DA, "clock tree and flow buffers"),
    ("other", 0xA0A0A0, "other"),
]
PINS = [
    ("cap", 0x1F4FBF, "cap_* capture"),
    ("res", 0x7B3FB0, "res_* result"),
    ("load", 0x2CA02C, "load_* load"),
    ("apb", 0x17BECF, "apb_* APB"),
    ("scan", 0x8C564B, "scan_* scan"),
    ("clock", 0xD62728, "clocks and resets"),
]
MACRO = 0x4A4A4A
TEXT = 0x202020
MACRO_TEXT = 0xFFFFFF

# SIZES IN UM
PIN_DEPTH = 2.5
PIN_WIDTH = 0.4
LABEL = 3.0
LEGEND = 2.8


def micron_box(corners):
    return db.DBox(*(value / 1000.0 for value in corners))


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("pavia_efe")
        self.colours = []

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

    @staticmethod
    def text_length(string, height):
        return 0.72 * height * len(string)

    def save(self, path, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-font", "2")
        view.set_config("cell-box-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()

        # KLayout paints the first entry of the layer list on top, so the list runs in reverse drawing order.
        for index in range(len(self.colours)):
            properties = lay.LayerPropertiesNode()
            properties.source = f"{index + 1}/0"
            properties.fill_color = self.colours[index]
            properties.frame_color = self.colours[index]
            properties.dither_pattern = 0
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()

        extent = self.top.dbbox().enlarged(1.0, 1.0)
        height = round(width * extent.height() / extent.width())
        view.save_image_with_options(path, width, height, 0, 3, 0, extent, False)
        return height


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

    macros = []
    cells = {name: [] for name, _, _ in CELLS}
    pins = []
    with open(args.boxes) as boxes:
        for line in boxes:
            kind, *fields = line.split()
            if kind == "die":
                die = micron_box(map(int, fields))
            elif kind == "stripe":
                stripe = [int(value) / 1000.0 for value in fields]
            elif kind == "macro":
                macros.append((fields[0], micron_box(map(int, fields[1:]))))
            elif kind == "cell":
                name = fields[0]
                if name.startswith("lane_") and name[5:].isdigit():
                    name = "lane_odd" if int(name[5:]) % 2 else "lane_even"
                cells[name].append(micron_box(map(int, fields[1:])))
            elif kind == "pin":
                pins.append((fields[0], micron_box(map(int, fields[1:]))))
            else:
                raise SystemExit(f"{args.boxes}: unknown line {line.strip()}")

    picture = Picture()
    pin_colour = {group: colour for group, colour, _ in PINS}

    # DIE AND CELLS
    for edge in (db.DBox(die.left, die.bottom, die.right, die.bottom + 0.3),
                 db.DBox(die.left, die.top - 0.3, die.right, die.top),
                 db.DBox(die.left, die.bottom, die.left + 0.3, die.top),
                 db.DBox(die.right - 0.3, die.bottom, die.right, die.top)):
        picture.box(TEXT, edge)
    for name, colour, _ in CELLS:
        for box in cells[name]:
            picture.box(colour, box)

    # MACROS
    # Each macro is labelled with its wrapper instance, vertically where the name does not fit across.
    for path, box in macros:
        picture.box(MACRO, box)
        parts = path.split(".")
        label = parts[-2] if len(parts) > 1 else path
        height = min(LABEL, 0.4 * box.width())
        vertical = picture.text_length(label, height) > 0.9 * box.width()
        picture.text(MACRO_TEXT, label, box.center().x, box.center().y, height, vertical)

    # PINS
    # Pins are far smaller than a pixel, so each is drawn as a bar outside the die edge, and every run of one
    # interface gets its name.
    south = [(group, box) for group, box in pins if box.bottom <= die.bottom + 0.5]
    west = [(group, box) for group, box in pins if box.left <= die.left + 0.5]
    other = len(pins) - len(south) - len(west)
    if other:
        raise SystemExit(f"{other} pins on neither the south nor the west edge")
    for group, box in south:
        x = box.center().x
        picture.box(pin_colour[group], db.DBox(x - PIN_WIDTH / 2, die.bottom - PIN_DEPTH, x + PIN_WIDTH / 2, die.bottom))
    for group, box in west:
        y = box.center().y
        picture.box(pin_colour[group], db.DBox(die.left - PIN_DEPTH, y - PIN_WIDTH / 2, die.left, y + PIN_WIDTH / 2))

    label_y = die.bottom - PIN_DEPTH - 0.8 * LABEL
    for group, boxes in runs(south, lambda box: box.center().x):
        left = min(box.left for box in boxes)
        right = max(box.right for box in boxes)
        if right - left > 2 * picture.text_length(group + "_", LABEL):
            picture.text(TEXT, group + "_", (left + right) / 2, label_y, LABEL)
    label_x = die.left - PIN_DEPTH - 0.8 * LABEL
    for group, boxes in runs(west, lambda box: box.center().y):
        low = min(box.bottom for box in boxes)
        high = max(box.top for box in boxes)
        label = "clk, rst" if group == "clock" else group + "_"
        picture.text(TEXT, label, label_x, (low + high) / 2, LABEL, vertical=True)

    # LANE GROUPS
    # Lane group m sits under the macro pair u_post_m and u_v2c_m.
    lanes_y = label_y - 1.4 * LABEL
    quarter = (stripe[1] - stripe[0]) / 4
    for group in range(4):
        left = stripe[0] + group * quarter
        picture.box(TEXT, db.DBox(left + 0.5, lanes_y + 0.8 * LABEL, left + quarter - 0.5, lanes_y + 0.8 * LABEL + 0.3))
        picture.text(TEXT, f"lanes {8 * group}-{8 * group + 7}", left + quarter / 2, lanes_y, LABEL)

    # LEGEND
    entries = [(colour, text) for _, colour, text in CELLS]
    entries += [(MACRO, "SRAM macro")]
    entries += [(colour, "pins " + text) for _, colour, text in PINS]
    columns = 4
    column_width = (die.width() + PIN_DEPTH + LABEL) / columns
    swatch = LEGEND
    top = lanes_y - 2.0 * LEGEND
    for index, (colour, text) in enumerate(entries):
        x = die.left - PIN_DEPTH - LABEL + (index % columns) * column_width
        y = top - (index // columns) * 1.6 * LEGEND
        picture.box(colour, db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
        picture.text(TEXT, text, x + swatch + 0.8, y, LEGEND, align="left")

    height = picture.save(args.png_file, args.width)
    print(f"{args.png_file}: {args.width} x {height} pixels, {len(macros)} macros, "
          f"{sum(len(boxes) for boxes in cells.values())} cells, {len(pins)} pins")


if __name__ == "__main__":
    main()
