# ------------------------------------------------------------------------------
# placed_image.py   Render the placed outline to a small PNG
# ------------------------------------------------------------------------------

import sys

import klayout.db as db
import klayout.lay as lay

outline_file, image_file = sys.argv[1], sys.argv[2]

# kind, layer, fill colour, frame colour
styles = [
    ("core",            1, 0xf4f4f4, 0x808080),
    ("logic",           2, 0x7fa7d9, 0x7fa7d9),
    ("buffer",          3, 0xb0b0b0, 0xb0b0b0),
    ("physical",        4, 0xd0d0d0, 0xd0d0d0),
    ("flop",            5, 0x2f6fb0, 0x2f6fb0),
    ("uplink_stages",   6, 0xe07b20, 0xe07b20),
    ("divider_cluster", 7, 0xc02020, 0xc02020),
    ("macro",           8, 0x6a8f4e, 0x2d4a1f),
    ("pin",             9, 0x202020, 0x202020),
    ("die",            10, 0xffffff, 0x000000),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {kind: layout.layer(number, 0) for kind, number, _, _ in styles}

with open(outline_file) as handle:
    units = int(handle.readline().split()[1])
    scale = 1000.0 / units
    for line in handle:
        kind, *values = line.split()
        x0, y0, x1, y1 = (int(round(int(value) * scale)) for value in values)
        if kind == "pin":
            # pins are a few tracks wide: widen them so they show at this scale
            x0, y0, x1, y1 = x0 - 300, y0 - 300, x1 + 300, y1 + 300
        top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)

for kind, number, fill, frame in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if kind == "die" else 0
    properties.transparent = kind == "die"
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(image_file, 800, 534)
