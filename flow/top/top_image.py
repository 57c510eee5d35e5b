"""Top picture from a list of boxes."""

import sys

import klayout.db as db
import klayout.lay as lay

# Colour and fill of each kind of box, drawn in this order
STYLE = {
    "die": (0x808080, False),
    "slice": (0x4060c0, True),
    "cell": (0x60a060, True),
    "flop": (0xd08030, True),
    "clock": (0xc020c0, True),
    "clock_wire": (0xc020c0, True),
    "pin": (0xe03030, True),
    "spare": (0x000000, True),
    "spare_used": (0x00b0f0, True),
}


def main(boxes_path, image_path, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(STYLE)}
    die = None
    with open(boxes_path) as boxes:
        for line in boxes:
            kind, *corners = line.split()
            box = db.DBox(*map(float, corners))
            # Pins are 24 nm wide, clock wires 72 nm and spare groups a few microns, so draw them larger
            if kind == "pin":
                box = box.enlarged(0.8, 0.8)
            elif kind == "spare":
                box = box.enlarged(1.5, 1.5)
            elif kind == "spare_used":
                box = box.enlarged(2.5, 2.5)
            elif kind == "clock_wire":
                box = box.enlarged(0.25, 0.25)
            elif kind == "die":
                die = box
            top.shapes(layers[kind]).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell_by_name("top"), index)
    for number, (colour, filled) in enumerate(STYLE.values()):
        node = lay.LayerProperties()
        node.source = f"{number}/0@1"
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = 0 if filled else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    height = int(int(width) * die.height() / die.width()) if die else int(width)
    view.save_image(image_path, int(width), height)
    print(f"top_image: wrote {image_path}")


if __name__ == "__main__":
    main(*sys.argv[1:4])
