# Routed top picture, generates doc/images/tl1_top_route.png

import sys

import klayout.db as db

from layout_view import new_canvas, save_picture

boxes_file, picture = sys.argv[1], sys.argv[2]

# Widen each wire segment by this much on each side, in um, so that it shows at the picture's scale
widen = {"tree": 0.9, "branch": 0.08}

# one layer a kind of box, drawn in the order of the list
kinds = ["die", "cell", "bank", "regfile", "branch", "tree"]
styles = {
    "die": (0x000000, 0xffffff, True),
    "cell": (0xc9d2de, 0xd6dde6, False),
    "bank": (0x1f4e8c, 0xe3ebf5, False),
    "regfile": (0x1f4e8c, 0x4f7fc0, False),
    "branch": (0xe0a040, 0xe0a040, False),
    "tree": (0xc02020, 0xd03030, False),
}
layout, canvas, layers, counts = new_canvas(kinds)

# read the boxes
with open(boxes_file) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if len(fields) != 5 or fields[0] not in layers:
            sys.exit(f"picture: ERROR line {number} of {boxes_file} is not a box: {line.strip()}")
        kind = fields[0]
        x0, y0, x1, y1 = (float(value) for value in fields[1:])
        margin = widen.get(kind, 0.0)
        box = db.DBox(x0 - margin, y0 - margin, x1 + margin, y1 + margin)
        canvas.shapes(layers[kind]).insert(box.to_itype(layout.dbu))
        counts[kind] += 1
print("picture: " + ", ".join(f"{counts[kind]} {kind} boxes" for kind in kinds))
missing = [kind for kind in kinds if not counts[kind]]
if missing or counts["bank"] != 4:
    sys.exit(f"picture: ERROR expected four banks and every kind of box, missing {missing}, {counts['bank']} banks")

# draw
save_picture(layout, kinds, styles, picture, 640)
