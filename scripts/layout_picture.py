# Layout picture from the boxes of a database

import sys

import klayout.db as db

from layout_view import new_canvas, save_picture

boxes_file, picture = sys.argv[1], sys.argv[2]

# one layer a kind of box
kinds = ["die", "cell", "macro", "pin"]
layout, canvas, layers, counts = new_canvas(kinds)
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
save_picture(layout, kinds, styles, picture, 600)
