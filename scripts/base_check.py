#!/usr/bin/env python3
"""Base-layer check of a metal-only ECO"""

import argparse
import collections
import re
import sys
import time
import xml.etree.ElementTree

# Layers below Metal1, implants and markers, named as in the kit's layer
# map (and as the flow streams them): none may change in a metal-only ECO.
FIXED_NAMES = {
    "well", "fin", "p_sub", "gate", "dummy", "gcut", "active", "nselect", "pselect", "lig", "lisd", "v0",
    "sdt", "slvt", "lvt", "sramvt", "sramdrc", "boundary", "text", "comp", "die area", "diearea",
}
METAL_NAME = re.compile(r"^(m[1-9]|v[1-9])$")
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}

# KLayout's DEF reader gives the placement blockages a number of its own,
# 31/0 with this flow's layer table. They belong to the floorplan, so they
# are held fixed.
READER_LAYERS = {(31, 0): "placement_blk"}


def say(text):
    print(f"base_check: {text}", flush=True)


def side_of(name):
    if METAL_NAME.match(name):
        return "metal"
    if name in FIXED_NAMES or name in READER_LAYERS.values():
        return "fixed"
    return None


def read_layer_table(properties_path, stream_path):
    """Name every GDS layer from the kit's layer properties and the flow's stream map."""
    names = collections.defaultdict(set)
    labels = {}
    tree = xml.etree.ElementTree.parse(properties_path)
    for entry in tree.iter("properties"):
        source = entry.findtext("source") or ""
        label = entry.findtext("name") or ""
        match = re.match(r"^(\d+)/(\d+)@", source)
        text = re.match(r"^\s*\d+\s*/\s*\d+\s+(.+)$", label)
        if not match or not text:
            continue
        labels.setdefault((int(match.group(1)), int(match.group(2))), text.group(1).strip())
        words = text.group(1).lower().split()
        if len(words) > 1 and words[-1] in PURPOSES:
            words = words[:-1]
        names[(int(match.group(1)), int(match.group(2)))].add(" ".join(words))
    stream = open(stream_path).read()
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", stream):
        names[(int(layer), int(datatype))].add(name.split(".")[0].lower())
        labels.setdefault((int(layer), int(datatype)), name)
    for key, name in READER_LAYERS.items():
        names[key].add(name)
        labels.setdefault(key, name.upper())
    if not names:
        raise ValueError(f"no layers named in {properties_path} or {stream_path}")

    table = {}
    for key, found in names.items():
        sides = {side_of(name) for name in found}
        side = sides.pop() if len(sides) == 1 else None
        table[key] = (labels[key], side)
    return table


def read_instances(path):
    units = None
    instances = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                found = re.search(r"(\d+) database units per um", line)
                if found:
                    units = int(found.group(1))
                continue
            fields = line.split()
            if len(fields) != 5 or not re.match(r"^-?\d+$", fields[2]) or not re.match(r"^-?\d+$", fields[3]):
                raise ValueError(f"line {number} of {path} is not 'name master x y orientation'")
            if fields[0] in instances:
                raise ValueError(f"line {number} of {path} repeats instance {fields[0]}")
            instances[fields[0]] = (fields[1], int(fields[2]), int(fields[3]), fields[4])
    if units is None:
        raise ValueError(f"{path} does not give its database units")
    return instances, units


def compare_instances(base, result, units):
    differences = []

    def place(entry):
        return f"({entry[1] / units:.3f}, {entry[2] / units:.3f}) {entry[3]}"

    for name in sorted(base):
        if name not in result:
            differences.append(f"instance {name} ({base[name][0]}) is missing from the result")
            continue
        old, new = base[name], result[name]
        if old[0] != new[0]:
            differences.append(f"instance {name} changed master from {old[0]} to {new[0]}")
        if old[1:] != new[1:]:
            differences.append(f"instance {name} ({old[0]}) moved from {place(old)} to {place(new)}")
    for name in sorted(set(result) - set(base)):
        differences.append(f"instance {name} ({result[name][0]}) is new in the result")
    return differences


def read_layout(db, path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def layers_in(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def references(layout, top, table):
    """Count the top cell's placed cells and vias, with their transforms."""
    layers = layers_in(layout)
    kinds = {}

    def kind(cell_index):
        if cell_index not in kinds:
            cell = layout.cell(cell_index)
            used = [key for key, index in layers.items() if not cell.bbox_per_layer(index).empty()]
            metal_only = used and all(table.get(key, ("", None))[1] == "metal" for key in used)
            kinds[cell_index] = "via" if metal_only else "cell"
        return kinds[cell_index]

    placed = collections.Counter()
    vias = 0
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        is_via = kind(instance.cell_index) == "via"
        for trans in instance.cell_inst.each_cplx_trans():
            if is_via:
                vias += 1
            else:
                placed[(name, trans.disp.x, trans.disp.y, trans.angle, trans.is_mirror(), trans.mag)] += 1
    return placed, vias


def compare_references(base, result, dbu):
    def place(key):
        mirror = " mirrored" if key[4] else ""
        return f"({key[1] * dbu:.3f}, {key[2] * dbu:.3f}) rotated {key[3]:g}{mirror}"

    gone = sorted((base - result).elements())
    new = sorted((result - base).elements())
    differences = []
    for master in sorted({key[0] for key in gone + new}):
        old_places = [key for key in gone if key[0] == master]
        new_places = [key for key in new if key[0] == master]
        for old, moved in zip(old_places, new_places):
            differences.append(f"cell {master} moved from {place(old)} to {place(moved)}")
        for old in old_places[len(new_places):]:
            differences.append(f"cell {master} at {place(old)} is missing from the result")
        for moved in new_places[len(old_places):]:
            differences.append(f"cell {master} at {place(moved)} is new in the result")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Hold a metal-only ECO to its base below Metal1")
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--eco-gds", required=True)
    parser.add_argument("--base-instances", required=True)
    parser.add_argument("--eco-instances", required=True)
    parser.add_argument("--layer-properties", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--stream-tech", required=True, help="the flow's KLayout technology (.lyt)")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    differences = []

    # Read every input
    try:
        import klayout.db as db
        table = read_layer_table(args.layer_properties, args.stream_tech)
        base_instances, units = read_instances(args.base_instances)
        eco_instances, eco_units = read_instances(args.eco_instances)
        if units != eco_units:
            raise ValueError(f"the instance lists differ in units ({units} and {eco_units} per um)")
        started = time.time()
        base, base_top = read_layout(db, args.base_gds)
        eco, eco_top = read_layout(db, args.eco_gds)
        say(f"read both GDS in {time.time() - started:.1f} s")
    except Exception as error:
        say(f"cannot run: {error}")
        say("FAIL")
        return 1
    if base_top.name != eco_top.name:
        differences.append(f"the top cell is {base_top.name} in the base and {eco_top.name} in the result")
    if abs(base.dbu - eco.dbu) > 1e-12:
        differences.append(f"the GDS database units differ ({base.dbu} and {eco.dbu} um)")

    # Sort the layers in use to either side of the split
    base_layers = layers_in(base)
    eco_layers = layers_in(eco)
    used = sorted(set(base_layers) | set(eco_layers))
    unknown = [key for key in used if table.get(key, ("", None))[1] is None]
    for key in unknown:
        differences.append(f"layer {key[0]}/{key[1]} is on neither side of the split")
    fixed = [key for key in sorted(table) if table[key][1] == "fixed"]
    metal = [key for key in used if table.get(key, ("", None))[1] == "metal"]
    say("fixed layers (" + ", ".join(f"{key[0]}/{key[1]} {table[key][0]}" for key in fixed) + ")")

    # Compare the instance lists of the databases
    found = compare_instances(base_instances, eco_instances, units)
    say(f"instance lists: {len(base_instances)} in the base, {len(eco_instances)} in the result, "
        f"{len(found)} differ")
    differences += found

    # Compare the placed cells of the GDS top cells
    started = time.time()
    base_placed, base_vias = references(base, base_top, table)
    eco_placed, eco_vias = references(eco, eco_top, table)
    found = compare_references(base_placed, eco_placed, base.dbu)
    say(f"GDS cell references: {sum(base_placed.values())} placed cells in the base, "
        f"{sum(eco_placed.values())} in the result, {len(found)} differ "
        f"({base_vias} and {eco_vias} via references, which may change), {time.time() - started:.1f} s")
    differences += found

    # XOR every fixed layer in deep mode
    store = db.DeepShapeStore()
    store.threads = args.threads

    def xor(key):
        regions = []
        for layout, top, layers in ((base, base_top, base_layers), (eco, eco_top, eco_layers)):
            if key in layers:
                regions.append(db.Region(top.begin_shapes_rec(layers[key]), store))
            else:
                regions.append(db.Region())
        return (regions[0] ^ regions[1]).count()

    started = time.time()
    checked = 0
    for key in fixed:
        if key not in base_layers and key not in eco_layers:
            continue
        count = xor(key)
        checked += 1
        say(f"fixed {key[0]}/{key[1]} {table[key][0]}: XOR {count} shapes")
        if count:
            differences.append(f"layer {key[0]}/{key[1]} ({table[key][0]}) differs, XOR {count} shapes")
    say(f"XOR of {checked} fixed layers took {time.time() - started:.1f} s (deep mode, {args.threads} threads)")
    if checked == 0:
        differences.append("no fixed layer is drawn in either GDS")

    # Show what changed on the metal side, which is allowed
    started = time.time()
    changed = [f"{key[0]}/{key[1]} {table[key][0]} {count}" for key in metal if (count := xor(key))]
    say(f"metal layers with changes, XOR shapes: {', '.join(changed) or 'none'} "
        f"({time.time() - started:.1f} s)")

    # Give the verdict
    for difference in differences:
        say(f"difference: {difference}")
    if differences:
        say(f"FAIL, {len(differences)} differences")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
