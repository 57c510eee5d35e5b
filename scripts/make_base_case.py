#!/usr/bin/env python3
"""Small layouts for the base identity check"""

import argparse
import os
import sys

import klayout.db as db

# ASAP7 layer numbers
FIN = (2, 0)
GATE = (7, 0)
ACTIVE = (11, 0)
METAL1 = (19, 0)
METAL2 = (20, 0)
VIA1 = (21, 0)
BOUNDARY = (100, 0)
DIE_AREA = (235, 0)

UNITS = 4000

# Instances of the small top cell: name, master, x, y in um, mirrored
PLACEMENT = [
    ("u_inverter_0", "case_inverter", 0.0, 0.0, False),
    ("u_inverter_1", "case_inverter", 1.08, 0.0, True),
    ("u_nand_0", "case_nand", 2.16, 0.0, False),
    ("u_nand_1", "case_nand", 0.0, 1.08, False),
]


def um(value):
    return int(round(value * UNITS))


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.Box(um(x1), um(y1), um(x2), um(y2)))


def build(variant):
    layout = db.Layout()
    layout.dbu = 1.0 / UNITS

    # Draw two cells with front-end layers and Metal1
    masters = {}
    for name, width, gates in (("case_inverter", 0.864, 1), ("case_nand", 1.08, 2)):
        cell = layout.create_cell(name)
        box(cell, layout, BOUNDARY, 0, 0, width, 1.08)
        box(cell, layout, FIN, 0, 0.2, width, 0.25)
        box(cell, layout, ACTIVE, 0.1, 0.15, width - 0.1, 0.9)
        for index in range(gates):
            x = 0.216 * (index + 1)
            box(cell, layout, GATE, x, 0.05, x + 0.02, 1.03)
        box(cell, layout, METAL1, 0.1, 0.4, 0.15, 0.7)
        masters[name] = cell

    # Draw a via from Metal1 to Metal2
    via = layout.create_cell("case_via12")
    box(via, layout, METAL1, -0.018, -0.018, 0.018, 0.018)
    box(via, layout, VIA1, -0.009, -0.009, 0.009, 0.009)
    box(via, layout, METAL2, -0.018, -0.018, 0.018, 0.018)

    # Place the cells, the vias and the wires in the top cell
    top = layout.create_cell("case_top")
    box(top, layout, DIE_AREA, 0, 0, 4.32, 2.16)
    instances = []
    for name, master, x, y, mirrored in PLACEMENT:
        if variant == "moved" and name == "u_nand_0":
            x += 0.216
        trans = db.Trans(db.Trans.M0 if mirrored else db.Trans.R0, um(x), um(y + (1.08 if mirrored else 0)))
        top.insert(db.CellInstArray(masters[master].cell_index(), trans))
        orientation = "MX" if mirrored else "R0"
        instances.append((name, master, um(x), um(y), orientation))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(um(0.125), um(0.5))))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(um(2.285), um(0.5))))
    box(top, layout, METAL2, 0.1, 0.482, 2.3, 0.518)

    # Reroute one net in the metal-only copy
    if variant == "metal":
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(um(1.2), um(0.5))))
        box(top, layout, METAL2, 1.1, 0.626, 2.3, 0.662)
    return layout, instances


def main():
    parser = argparse.ArgumentParser(description="Write a small base, the base without dates and a changed copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Write the base twice, once with the time of writing and once without
    for name, variant, dated in (("base", "base", True), ("base_undated", "base", False), ("metal", "metal", True)):
        layout, _ = build(variant)
        options = db.SaveLayoutOptions()
        options.gds2_write_timestamps = dated
        layout.write(os.path.join(args.out, f"{name}.gds"), options)
        print(f"make_base_case: wrote {name}.gds in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
