# Unit picture, step 2: render the boxes
#
# klayout -zz -r unit_picture.py -rd boxes=BOXES -rd png=PNG

import pya

# legend rows: label, then the unit and colour of each antenna or the one unit
ROWS = [
    ("DC loop, gain comp", [("chain0_compensation", 0xb03a2e), ("chain1_compensation", 0xf1948a)]),
    ("gain control", [("chain0_gain_control", 0xd68910), ("chain1_gain_control", 0xf8c471)]),
    ("HB1, HB2, HB3", [("chain0_decimation", 0x1e8449), ("chain1_decimation", 0x82e0aa)]),
    ("IQ correction", [("chain0_iq_correction", 0x2471a3), ("chain1_iq_correction", 0x85c1e9)]),
    ("lane capture", [("lane0", 0x6c3483), ("lane1", 0xc39bd3)]),
    ("tx stages, buffers", [("tx", 0xd81b60)]),
    ("configuration", [("config", 0xb7950b)]),
    ("output queue", [("out_queue", 0x17a2b8)]),
    ("SRAM", [("sram", 0x4d5656)]),
    ("clock, repair, taps", [("other", 0xd5d8dc)]),
]

# drawing order, later over earlier, and the widening of each unit's cells in microns
DRAW_ORDER = [
    "other",
    "chain0_compensation", "chain1_compensation", "chain0_gain_control", "chain1_gain_control",
    "chain0_decimation", "chain1_decimation", "chain0_iq_correction", "chain1_iq_correction",
    "config", "out_queue", "lane0", "lane1", "tx", "sram",
]
GROW = {unit: 2.0 for unit in DRAW_ORDER if unit not in ("other", "sram")}
GROW["tx"] = 3.0

# Read the boxes by unit
units = {}
macros = []
with open(boxes) as file:
    for line in file:
        fields = line.split()
        box = pya.DBox(*(float(value) for value in fields[1:5]))
        if fields[0] == "die":
            die = box
        else:
            units.setdefault(fields[0], []).append(box)
        if fields[0] == "sram":
            macros.append((box, fields[5]))
print(f"unit_picture: {sum(len(shapes) for shapes in units.values())} boxes, {len(units)} units")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
layers = []


def layer(number, colour, frame=None, dither=0):
    index = layout.layer(number, 0)
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = colour
    node.frame_color = colour if frame is None else frame
    node.dither_pattern = dither
    layers.append(node)
    return index


colours = dict(entry for label, entries in ROWS for entry in entries)
shapes = {}
for number, unit in enumerate(DRAW_ORDER, 1):
    shapes[unit] = layer(number, colours[unit])
text_layer = layer(100, 0x000000)
macro_text_layer = layer(101, 0xffffff)
die_layer = layer(102, 0x000000, dither=1)

# Draw the cells. A unit's cells are widened and merged into solid areas, since a cell is
# narrower than a pixel; the grey cells stay as they are under the units.
for unit, boxes_of_unit in units.items():
    region = pya.Region()
    for box in boxes_of_unit:
        region.insert(box.to_itype(layout.dbu))
    grow = GROW.get(unit, 0)
    if grow:
        region = region.sized(round(grow / layout.dbu))
    top.shapes(shapes[unit]).insert(region.merged())
top.shapes(die_layer).insert(die)

# Write text as glyph polygons, which scale with the picture and carry no origin mark
font = pya.TextGenerator.default_generator()


def write(text, layer_index, x, y, height, centred=False):
    glyphs = font.text(text, layout.dbu, height / font.dheight())
    box = glyphs.bbox()
    dx = round(x / layout.dbu) - (box.center().x if centred else box.left)
    dy = round(y / layout.dbu) - box.center().y
    top.shapes(layer_index).insert(glyphs.moved(dx, dy))
    return (box.right + dx) * layout.dbu


# Name the macros by antenna and memory
for box, name in macros:
    antenna = name.split("[")[1][0]
    memory = "taps" if "tap_store" in name else "acc " + name.split("g_bank[")[1][0]
    write(f"ant {antenna} {memory}", macro_text_layer, box.center().x, box.center().y, 36, centred=True)

# Draw the legend east of the die, a column of swatches for each antenna
row_height = 80
swatch = 56
x0 = die.right + 50
x1 = x0 + swatch + 16
text_x = x1 + swatch + 24
y = die.top - 40
write("0", text_layer, x0 + swatch / 2, y, 30, centred=True)
write("1", text_layer, x1 + swatch / 2, y, 30, centred=True)
legend_right = write("antenna", text_layer, text_x, y, 30)
for label, entries in ROWS:
    y -= row_height
    for column, (unit, colour) in zip((x0, x1), entries):
        top.shapes(shapes[unit]).insert(pya.DBox(column, y - swatch / 2, column + swatch, y + swatch / 2))
    legend_right = max(legend_right, write(label, text_layer, text_x, y, 30))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for node in layers:
    view.insert_layer(view.end_layers(), node)
view.max_hier()

# about 1200 pixels wide, the die and the legend in their proportions
area = pya.DBox(die.left - 20, die.bottom - 20, legend_right + 40, die.top + 20)
width = 1200
height = round(width * area.height() / area.width())
view.save_image_with_options(png, width, height, 0, 1, 0, area, False)
print(f"unit_picture: {png}")
