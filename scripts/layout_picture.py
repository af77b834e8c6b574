# Layout picture from the boxes of a database

import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, picture = sys.argv[1], sys.argv[2]

# one layer a kind of box
layout = db.Layout()
layout.dbu = 0.001
canvas = layout.create_cell("picture")
kinds = ["die", "cell", "macro", "pin"]
layers = {kind: layout.layer(number + 1, 0, kind) for number, kind in enumerate(kinds)}
counts = dict.fromkeys(kinds, 0)
with open(boxes_file) as handle:
    for line in handle:
        kind, *values = line.split()
        x0, y0, x1, y1 = (round(float(value) * 1000) for value in values)
        if kind == "pin":
            x0, y0, x1, y1 = x0 - 400, y0 - 400, x1 + 400, y1 + 400
        canvas.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))
        counts[kind] += 1
print("picture: " + ", ".join(f"{counts[kind]} {kind} boxes" for kind in kinds))

# colours, drawn in the order of the list
styles = {
    "die": (0x000000, 0xffffff, 1),
    "cell": (0xb8c2d0, 0xc9d2de, 0),
    "macro": (0x1f4e8c, 0x4f7fc0, 0),
    "pin": (0xc03030, 0xe04040, 0),
}
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().cell("picture")
for number, kind in enumerate(kinds):
    props = lay.LayerPropertiesNode()
    props.source = f"{number + 1}/0@{index + 1}"
    frame, fill, hollow = styles[kind]
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 600, 600)
print(f"picture: wrote {picture}")
