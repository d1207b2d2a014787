# Layout map of a placed level
#
# Run as: klayout -zz -r scripts/layout_map.py -rd dump=DUMP -rd out=PNG
#   [-rd congestion=RPT] [-rd window=x1,y1,x2,y2] [-rd width=PIXELS]

import re
import pya

# Groups by instance name, first match wins
groups = [
    ("macro", "#c8c8c8", None),
    ("keepout", "#ff8080", None),
    ("decoder", "#2040ff", r"^u_decoder"),
    ("merge", "#e000e0", r"^(u_merge|merged_)"),
    ("event links", "#00a000", r"^gen_event_link"),
    ("sent ports", "#00b0b0", r"^gen_sent_port"),
    ("counters", "#c08000", r"^u_counters"),
    ("steering", "#8000ff", r"^(range_|u_steer)"),
    ("clock", "#ff0000", r"(clk|clock)"),
    ("other", "#909090", r""),
    ("overflow 1-3", "#ffe000", None),
    ("overflow 4-9", "#ff8800", None),
    ("overflow 10+", "#ff0000", None),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("map")
layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(groups)}

# Cells by group
for line in open(dump):
    fields = line.split()
    if fields[0] == "macro":
        top.shapes(layers["macro"]).insert(pya.DBox(*map(float, fields[2:6])))
    elif fields[0] == "keepout":
        top.shapes(layers["keepout"]).insert(pya.DBox(*map(float, fields[1:5])))
    elif fields[0] == "cell":
        name = fields[1].replace("\\", "")
        group = next(g for g, _, pattern in groups if pattern is not None and re.search(pattern, name))
        top.shapes(layers[group]).insert(pya.DBox(*map(float, fields[2:6])))

# Global router's congested gcells
if "congestion" in globals():
    overflow = 0
    for line in open(congestion):
        match = re.search(r"overflow:(\d+)", line)
        if match:
            overflow = int(match.group(1))
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match:
            name = "overflow 10+" if overflow >= 10 else ("overflow 4-9" if overflow >= 4 else "overflow 1-3")
            top.shapes(layers[name]).insert(pya.DBox(*map(float, match.groups())))

# Draw every group in its colour, macros hatched
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for index, (name, colour, _) in enumerate(groups):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % (index + 1)
    node.name = name
    node.fill_color = node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 5 if name in ("macro", "keepout") else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
if "window" in globals():
    view.zoom_box(pya.DBox(*map(float, window.split(","))))

# Save at a fixed width
width = int(globals().get("width", 1200))
box = view.box()
view.save_image(out, width, int(width * box.height() / box.width()))
print("layout map: %s" % out)
