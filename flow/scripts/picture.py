# Placement picture, step 2: render the DEF
#
# klayout -zz -r picture.py -rd def=DEF -rd lefs="LEF ..." -rd png=PNG

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
layout = pya.Layout()
layout.read(globals()["def"], options)

# Move the die outline to a layer of its own, and mark each of the block's pins with a
# 12 um square, since the pins themselves are smaller than a pixel.
top = layout.top_cell()
markers = layout.layer(200, 0)
die = layout.layer(201, 0)
outline = layout.layer(14, 0)
for shape in top.shapes(outline).each():
    top.shapes(die).insert(shape.bbox())
top.shapes(outline).clear()
for pin_layer in ((7, 2), (9, 2), (11, 2)):
    for shape in top.shapes(layout.layer(*pin_layer)).each():
        top.shapes(markers).insert(shape.bbox().enlarged(6000, 6000))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()


def show(source, colour, dither):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)


# Draw the cells, the macros' obstructions, the keep-outs, the die outline and the pins,
# and leave out the cells' pins and the supply grid, which would cover everything.
show("14/0", 0x9a9a9a, 0)
show("11/3", 0x3060c0, 0)
show("15/0", 0xe08020, 5)
show("201/0", 0x000000, 1)
show("200/0", 0xd01010, 0)

view.max_hier()
view.zoom_fit()

# about 1000 pixels wide, in the die's proportions
box = layout.top_cell().bbox()
width = 1000
height = round(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"picture: {png}")
