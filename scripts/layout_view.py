# KLayout canvas and picture

import klayout.db as db
import klayout.lay as lay


def new_canvas(kinds):
    """An empty layout with one layer a kind of box, its picture cell and a box count a kind."""
    layout = db.Layout()
    layout.dbu = 0.001
    canvas = layout.create_cell("picture")
    layers = {kind: layout.layer(number + 1, 0, kind) for number, kind in enumerate(kinds)}
    return layout, canvas, layers, dict.fromkeys(kinds, 0)


def save_picture(layout, kinds, styles, picture, size):
    """Draw the layers in the order of kinds, each with its (frame, fill, hollow) style, into a square PNG."""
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
    view.save_image(picture, size, size)
    print(f"picture: wrote {picture}")
