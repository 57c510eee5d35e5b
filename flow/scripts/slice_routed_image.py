"""Routed slice picture from a list of boxes."""

import sys

import klayout.db as db
import klayout.lay as lay

# Colour and legend text of each kind of box, lowest first
STYLE = {
    "die": (0x808080, None),
    "memory": (0x5070b0, "memory"),
    "cell": (0x80c080, "cell"),
    "M4": (0xc0a050, "M4"),
    "M5": (0x30b0c0, "M5"),
    "M6": (0x7040c0, "M6"),
    "flop": (0xf0a040, "scan flop"),
    "writeback": (0xd00080, "writeback flop"),
    "pin": (0xa02020, "pin"),
    "spare": (0x000000, "spare cells"),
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

    # Add a legend of swatches under the outline
    die = top.dbbox_per_layer(layers["die"])
    step = die.width() / 4
    size = die.height() / 60
    legend = [kind for kind in STYLE if STYLE[kind][1]]
    for number, kind in enumerate(legend):
        left = die.left + (number % 4) * step
        bottom = die.bottom - (number // 4 + 1) * 3 * size
        top.shapes(layers[kind]).insert(db.DBox(left, bottom, left + 2 * size, bottom + size))
        label = db.DText(STYLE[kind][1], db.DTrans(db.DVector(left + 2.6 * size, bottom + size / 2)))
        top.shapes(layers["die"]).insert(label)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell_by_name("slice"), index)
    for number, (kind, (colour, _)) in enumerate(STYLE.items()):
        node = lay.LayerProperties()
        node.source = f"{number}/0@1"
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = 1 if kind == "die" else 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()

    # Draw at three times the size and scale down
    # A wire is then a third of a pixel wide, so the cells below show through.
    picture = top.dbbox()
    height = int(int(width) * picture.height() / picture.width())
    view.save_image_with_options(image_path, int(width), height, 1, 3, 0, db.DBox(), False)
    print(f"slice_routed_image: wrote {image_path}")


if __name__ == "__main__":
    main(*sys.argv[1:4])
