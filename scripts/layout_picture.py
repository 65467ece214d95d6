# Layout picture from placed boxes

import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# build one layer for each kind of box
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["die", "cell", "flop", "macro"], start=1)}
with open(boxes_file) as boxes:
    for line in boxes:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (float(value) for value in numbers)
        box = db.DBox(x0, y0, x1, y1)
        if kind == "die":
            top.shapes(layers[kind]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.5))
        else:
            top.shapes(layers[kind]).insert(box)

# render with a fixed colour for each kind
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
colours = {"die": 0x000000, "cell": 0x7fa7d9, "flop": 0x2a5ea8, "macro": 0xd98c3f}
for kind, layer in layers.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.fill_color = colours[kind]
    node.frame_color = colours[kind]
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
height = max(1, int(width * top.dbbox().height() / top.dbbox().width()))
view.save_image(png_file, width, height)
print(f"picture: {png_file} {width} x {height}")
