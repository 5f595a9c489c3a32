# Placement picture, step 2: render the DEF
#
# klayout -zz -r picture.py -rd def=DEF -rd lefs="LEF ..." -rd layers=LYP -rd png=PNG

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(globals()["def"], options)

# Show cell outlines, macros and pins from above, without the supply grid's detail.
view = pya.LayoutView()
view.show_layout(layout, False)
view.load_layer_props(layers)
for layer in view.each_layer():
    if any(name in layer.source for name in ("71/", "70/", "72/", "68/20")):
        layer.visible = False
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 700)
print(f"picture: {png}")
