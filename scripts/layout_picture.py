import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1], sys.argv[2]

# units by instance prefix, with their colours
units = [
    ("u_oeq", "#1f77b4"), ("u_history", "#17becf"), ("u_interp", "#2ca02c"), ("u_basis", "#bcbd22"),
    ("u_canceller", "#d62728"), ("u_lms", "#ff7f0e"), ("u_calib", "#9467bd"), ("u_regs", "#8c564b"),
    ("u_bridge", "#8c564b"), ("u_ahb", "#8c564b"), ("u_sequencer", "#e377c2"), ("u_", "#7f7f7f"),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("hic")
layers = {}
for index, (prefix, colour) in enumerate(units):
    layers[prefix] = layout.layer(index + 1, 0)
other = layout.layer(50, 0)
macros = layout.layer(60, 0)
outline = layout.layer(70, 0)

with open(boxes) as lines:
    for line in lines:
        fields = line.split()
        if fields[0] == "die":
            scale = 1000.0 / float(fields[5])
            die = [int(float(value) * scale) for value in fields[1:5]]
            top.shapes(outline).insert(db.Box(*die))
            continue
        name, kind = fields[0], fields[1]
        box = db.Box(*[int(float(value) * scale) for value in fields[2:6]])
        if kind.startswith("BLOCK"):
            top.shapes(macros).insert(box)
            continue
        if kind.startswith("CORE_WELLTAP") or kind.startswith("ENDCAP") or kind.startswith("CORE_SPACER"):
            continue
        layer = other
        for prefix, colour in units:
            if name.startswith(prefix):
                layer = layers[prefix]
                break
        top.shapes(layer).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "hic"

def add(layer_index, colour, dither):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer_index}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

for position, (prefix, colour) in enumerate(units):
    add(position + 1, colour, 0)
add(50, "#c0c0c0", 0)
add(60, "#202020", 1)
add(70, "#000000", 1)

view.max_hier()
view.zoom_fit()
view.save_image(picture, 800, 660)
