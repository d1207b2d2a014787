# Layout picture of a placed level
#
# Run as: klayout -zz -r scripts/layout_picture.py -rd def=DEF -rd lefs=A.lef,B.lef -rd out=PNG
# (a GDS file serves as def too; -rd layers=... limits the picture to those GDS layers)

import pya

width = int(globals().get("width", 900))

# Read the DEF with its LEF views
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [path for path in lefs.split(",") if path]
lefdef.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_path if "def_path" in globals() else globals()["def"], options)

# Draw every layer of the top cell
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()

# Show only the listed GDS layer numbers, where a list is given (-rd layers=19,20,30)
if "layers" in globals():
    shown = set(int(number) for number in globals()["layers"].split(","))
    entry = view.begin_layers()
    while not entry.at_end():
        node = entry.current()
        node.visible = node.source_layer in shown
        entry.next()
view.zoom_fit()

# Save the picture at a fixed width
box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(out, width, height)
print("layout picture: %s (%d x %d)" % (out, width, height))
