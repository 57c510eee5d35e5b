"""Placed slice picture from a list of boxes."""

import sys

import klayout.db as db
import klayout.lay as lay

# Colour and fill of each kind of box
STYLE = {
    "die": (0x808080, False),
    "memory": (0x4060c0, True),
    "cell": (0x60a060, True),
    "flop": (0xd08030, True),
    "pin": (0xe03030, True),
    "spare": (0x000000, True),
}


def main(boxes_path, image_path, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("slice")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(STYLE)}
    with open(boxes_path) as boxes:
        for line in boxes:
            kind, *corners = line.split()
            box = db.DBox(*map(float, corners))
            # Pins are 24 nm wide and spare groups a few microns, so draw them larger
            if kind == "pin":
                box = box.enlarged(0.6, 0.6)
            elif kind == "spare":
                box = box.enlarged(0.8, 0.8)
            top.shapes(layers[kind]).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell_by_name("slice"), index)
    for number, (colour, filled) in enumerate(STYLE.values()):
        node = lay.LayerProperties()
        node.source = f"{number}/0@1"
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = 0 if filled else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(image_path, int(width), int(width))
    print(f"slice_image: wrote {image_path}")


if __name__ == "__main__":
    main(*sys.argv[1:4])
