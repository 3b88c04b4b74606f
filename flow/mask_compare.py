#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files of one block, for a metal-only change, and the moved-cell copy that
the comparison must fail on.

Layers are named from the kit's KLayout layer properties and fall into three classes. routing is mcon, met1, via,
met2, via2, met3, via3 and met4. mcon is counted with them because the router places mcon cuts, with their li1
pads, to reach the cells' li1 pins from met1, so every new pin connection adds mcon shapes. li1 stays a base layer,
since those pads must lie inside the cells' own li1 pins, and a pad that reaches outside them fails the comparison.
grid is via4, met5 and all above, which carry only the supply grid and must stay as they are. base is every other
layer, markers and texts included, since they come from the cells and macros alone.

A layer differs when its merged XOR is not empty or when a text of the top cell itself changes. Flattened shape
counts are listed but do not decide, since every new mcon via adds an li1 pad on a pin without changing li1. The
comparison exits with 1 when a base or grid layer differs and with 2 when an input cannot be
read.
"""
import argparse
import csv
import multiprocessing
import os
import re
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db

ROUTING = {"mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4"}
GRID = {"via4", "met5", "pad", "rdl", "ubm", "bump", "inductor", "capm", "cap2m"}
MASK_PURPOSES = {"drawing", "maskAdd", "maskDrop"}
MARKERS = {"areaid", "prBoundary", "text"}
LAYER_PROPERTIES = "sky130A/libs.tech/klayout/tech/sky130A.lyp"
FIELDS = ["layer", "datatype", "name", "class", "shapes_before", "shapes_after", "xor_area_um2", "texts_differing",
          "differs"]


def layer_names(pdk_root):
    path = os.path.join(pdk_root, LAYER_PROPERTIES)
    names = {}
    with open(path) as handle:
        for found in re.finditer(r"<name>\s*(\w+)\.(\w+)\s*-\s*(\d+)/(\d+)\s*</name>", handle.read()):
            names.setdefault((int(found[3]), int(found[4])), (found[1], found[2]))
    if not names:
        raise SystemExit(f"{path}: no layer names")
    return names


def class_of(material):
    if material in ROUTING:
        return "routing"
    if material in GRID:
        return "grid"
    return "base"


# pins, labels and markers (area identifiers, boundaries, unnamed layers) make no mask of their own
def is_mask(name):
    material, purpose = name.split(".", 1)
    return purpose in MASK_PURPOSES and material not in MARKERS


def read(path):
    if not os.path.isfile(path):
        raise SystemExit(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise SystemExit(f"{path}: cannot read ({error})")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"{path}: {len(tops)} top cells, expected one")
    ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
    if ghosts:
        raise SystemExit(f"{path}: cells without a layout: {' '.join(sorted(ghosts)[:5])}")
    return layout


# flat shape counts from the hierarchy, by cell multiplicity
def flat_counts(layout):
    counts = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        total = {layer: cell.shapes(layer).size() for layer in layout.layer_indexes()}
        children = {}
        for instance in cell.each_inst():
            children[instance.cell_index] = children.get(instance.cell_index, 0) + instance.cell_inst.size()
        for child, number in children.items():
            for layer, count in counts[child].items():
                total[layer] += number * count
        counts[index] = total
    top = counts[layout.top_cell().cell_index()]
    return {(layout.get_info(layer).layer, layout.get_info(layer).datatype): count for layer, count in top.items()}


# texts of the top cell itself; those of cells go with the cells' shapes and counts
def texts_of(layout, layer):
    texts = set()
    for shape in layout.top_cell().shapes(layer).each(db.Shapes.STexts):
        texts.add((shape.text_string, shape.text_pos.x, shape.text_pos.y))
    return texts


def layer_index(layout, key, empty):
    found = layout.find_layer(key[0], key[1])
    return empty if found is None else found


# deep (hierarchical) regions, so that cells placed alike in both files are compared once; the layers are shared out
# over worker processes, which inherit both layouts when they fork
LAYOUTS = []


def xor_area(key):
    before, after = LAYOUTS
    store = db.DeepShapeStore()
    shapes_before = db.Region(before.top_cell().begin_shapes_rec(layer_index(before, key, before.layer())), store)
    shapes_after = db.Region(after.top_cell().begin_shapes_rec(layer_index(after, key, after.layer())), store,
                             db.ICplxTrans(after.dbu / before.dbu))
    return key, (shapes_before ^ shapes_after).area() * before.dbu * before.dbu


def xor_areas(before, after, keys, threads):
    LAYOUTS[:] = [before, after]
    with multiprocessing.get_context("fork").Pool(threads) as pool:
        return dict(pool.imap_unordered(xor_area, keys))


def compare(arguments):
    names = layer_names(arguments.pdk_root)
    before = read(arguments.before)
    after = read(arguments.after)
    if before.top_cell().name != after.top_cell().name:
        raise SystemExit(f"top cells differ: {before.top_cell().name} and {after.top_cell().name}")

    counts_before = flat_counts(before)
    counts_after = flat_counts(after)
    keys = sorted(set(counts_before) | set(counts_after))
    largest_first = sorted(keys, key=lambda key: -max(counts_before.get(key, 0), counts_after.get(key, 0)))
    areas = xor_areas(before, after, largest_first, arguments.threads)

    rows = []
    empty_before = before.layer()
    empty_after = after.layer()
    for key in keys:
        material, purpose = names.get(key, (f"unnamed_{key[0]}", str(key[1])))
        texts = (texts_of(before, layer_index(before, key, empty_before))
                 ^ texts_of(after, layer_index(after, key, empty_after)))
        shapes = (counts_before.get(key, 0), counts_after.get(key, 0))
        differs = areas[key] > 0 or bool(texts)
        rows.append({"layer": key[0], "datatype": key[1], "name": f"{material}.{purpose}", "class": class_of(material),
                     "shapes_before": shapes[0], "shapes_after": shapes[1], "xor_area_um2": f"{areas[key]:.6f}",
                     "texts_differing": len(texts), "differs": "yes" if differs else "no"})

    with open(arguments.table, "w", newline="") as handle:
        handle.write(f"# layers of {arguments.before} against {arguments.after}, written by flow/mask_compare.py\n")
        writer = csv.DictWriter(handle, FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)

    changed = sorted({row["name"].split(".")[0] for row in rows if row["differs"] == "yes" and is_mask(row["name"])})
    others = [row["name"] for row in rows if row["differs"] == "yes" and not is_mask(row["name"])]
    frozen = [row for row in rows if row["differs"] == "yes" and row["class"] != "routing"]
    print(f"mask comparison: {len(rows)} layers, {sum(row['differs'] == 'yes' for row in rows)} differ")
    print("masks that change: " + (" ".join(changed) if changed else "none"))
    print("other layers that differ: " + (" ".join(others) if others else "none"))
    for row in frozen[:20]:
        print(f"FAIL  {row['class']} layer {row['name']} ({row['layer']}/{row['datatype']}) differs: shapes "
              f"{row['shapes_before']} to {row['shapes_after']}, XOR {row['xor_area_um2']} um2, "
              f"{row['texts_differing']} texts")
    if frozen:
        print(f"mask comparison: {len(frozen)} base or grid layers differ")
        return 1
    print("mask comparison: base and grid layers unchanged")
    return 0


# instances carry their DEF names as GDS property 1
def move(arguments):
    layout = read(arguments.source)
    shift = db.Trans(db.Vector(round(arguments.by / layout.dbu), 0))
    found = [instance for instance in layout.top_cell().each_inst() if instance.property(1) == arguments.instance]
    if len(found) != 1:
        raise SystemExit(f"{arguments.source}: {len(found)} instances named {arguments.instance}, expected one")
    place = found[0].trans.disp
    found[0].transform(shift)
    layout.write(arguments.out)
    print(f"moved {arguments.instance} ({found[0].cell.name}) from {place.x * layout.dbu:.3f} "
          f"{place.y * layout.dbu:.3f} by {arguments.by} um in x into {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    comparing = commands.add_parser("compare")
    comparing.add_argument("before")
    comparing.add_argument("after")
    comparing.add_argument("table")
    comparing.add_argument("--threads", type=int, default=4)
    comparing.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    moving = commands.add_parser("move")
    moving.add_argument("source")
    moving.add_argument("out")
    moving.add_argument("instance")
    moving.add_argument("--by", type=float, default=0.46)
    arguments = parser.parse_args()
    return compare(arguments) if arguments.command == "compare" else move(arguments)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print("mask comparison: " + stop.code, file=sys.stderr)
            sys.exit(2)
        raise
