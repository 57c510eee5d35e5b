"""Routed slice picture from the GDS."""

import sys

import klayout.db as db
import klayout.lay as lay

# Colour of each routing layer, by GDS number, and the memory outlines
ROUTING = {
    20: 0x70a0e0,
    30: 0x60b060,
    40: 0xe0a040,
    50: 0xc05050,
    60: 0x9060c0,
}
MEMORY = 0x303030


def main(gds_path, image_path, width):
    source = db.Layout()
    source.read(gds_path)
    top = source.top_cell()

    # Copy the top cell's wires and the memory outlines into a flat picture
    layout = db.Layout()
    layout.dbu = source.dbu
    picture = layout.create_cell("slice")
    for number in ROUTING:
        index = source.find_layer(number, 0)
        if index is None:
            continue
        picture.shapes(layout.layer(number, 0)).insert(top.shapes(index))
    memories = layout.layer(1, 0)
    for instance in top.each_inst():
        if instance.cell.name.startswith("fake"):
            picture.shapes(memories).insert(instance.bbox())

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell_by_name("slice"), index)
    styles = [(number, colour, 0) for number, colour in ROUTING.items()] + [(1, MEMORY, 1)]
    for number, colour, dither in styles:
        node = lay.LayerProperties()
        node.source = f"{number}/0@1"
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    size = int(width)
    view.save_image(image_path, size, int(size * 1.2))
    print(f"slice_gds_image: wrote {image_path}")


if __name__ == "__main__":
    main(*sys.argv[1:4])
