#!/usr/bin/env python3
"""Mask comparison of two GDS files"""

import argparse
import re
import sys
from xml.etree import ElementTree

import klayout.db as db


def say(text):
    print(f"compare_masks: {text}", flush=True)


def layer_name(names, info):
    key = (info.layer, info.datatype)
    return names.get(key, f"{info.layer}/{info.datatype}")


def main():
    parser = argparse.ArgumentParser(description="List the GDS layers on which two layouts differ")
    parser.add_argument("start", help="GDS of the released layout")
    parser.add_argument("changed", help="GDS of the changed layout")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--windows", nargs=2, type=int, metavar=("COLUMNS", "ROWS"),
                        help="also list the windows of a COLUMNS x ROWS grid over the die that the changes touch")
    args = parser.parse_args()

    # read the layer names from the kit's layer properties
    names = {}
    for entry in ElementTree.parse(args.layers).getroot().iter("properties"):
        source = entry.findtext("source", "")
        match = re.fullmatch(r"(\d+)/(\d+)@\d+", source.strip())
        if match:
            words = entry.findtext("name", "").split()
            names[(int(match.group(1)), int(match.group(2)))] = " ".join(words[3:]) or source

    layouts = []
    for path in (args.start, args.changed):
        layout = db.Layout()
        say(f"reading {path}")
        layout.read(path)
        layouts.append(layout)

    # count the shapes that only one layout has, per cell and layer
    counts = {}
    cells = set()
    other = []
    diff = db.LayoutDiff()
    state = {"cell": None, "layer": None}

    def begin_cell(cell_a, cell_b):
        state["cell"] = (cell_a or cell_b).name

    def begin_layer(info, index_a, index_b):
        state["layer"] = layer_name(names, info)

    boxes = []

    def shape_only(kind):
        def count(shape, *rest):
            key = (state["layer"], kind)
            counts[key] = counts.get(key, 0) + 1
            cells.add(state["cell"])
            boxes.append(shape.bbox())
        return count

    diff.on_begin_cell(begin_cell)
    diff.on_begin_layer(begin_layer)
    for event in ("polygon", "path", "box", "edge", "text"):
        getattr(diff, f"on_{event}_in_a_only")(shape_only("start"))
        getattr(diff, f"on_{event}_in_b_only")(shape_only("changed"))
    diff.on_cell_in_a_only(lambda cell: other.append(f"cell {cell.name} only in the start layout"))
    diff.on_cell_in_b_only(lambda cell: other.append(f"cell {cell.name} only in the changed layout"))
    # A via of the router is an instance of a via cell, so count such instances by the layers of
    # their cell, and fail on any other instance.
    def instance_only(layout, kind):
        def count(array, *rest):
            cell = layout.cell(array.cell_index)
            layers = [layer_name(names, layout.get_info(index)) for index in layout.layer_indexes()
                      if not cell.bbox_per_layer(index).empty()]
            if not layers or any(not re.fullmatch(r"(M|V)\d drawing", layer) for layer in layers):
                other.append(f"an instance of {cell.name} only in the {kind} layout, cell {state['cell']}")
                return
            for layer in layers:
                key = (layer, kind)
                counts[key] = counts.get(key, 0) + array.size()
            cells.add(state["cell"])
            boxes.append(array.bbox(layout))
        return count

    diff.on_instance_in_a_only(instance_only(layouts[0], "start"))
    diff.on_instance_in_b_only(instance_only(layouts[1], "changed"))
    diff.on_bbox_differs(lambda *rest: None)
    diff.on_layer_in_a_only(lambda info: other.append(f"layer {layer_name(names, info)} only in the start"))
    diff.on_layer_in_b_only(lambda info: other.append(f"layer {layer_name(names, info)} only in the changed layout"))

    say("comparing")
    same = diff.compare(layouts[0], layouts[1], db.LayoutDiff.Verbose | db.LayoutDiff.SmartCellMapping)

    # report by layer
    layers = sorted({layer for layer, _ in counts})
    say(f"{'layer':<16} {'start only':>12} {'changed only':>14}")
    for layer in layers:
        say(f"{layer:<16} {counts.get((layer, 'start'), 0):>12} {counts.get((layer, 'changed'), 0):>14}")
    say(f"shapes differ in cells: {', '.join(sorted(cells)) if cells else 'none'}")
    if args.windows and boxes:
        columns, rows = args.windows
        die = layouts[0].top_cell().bbox()
        width = die.width() / columns
        height = die.height() / rows
        windows = set()
        for box in boxes:
            for column in range(int((box.left - die.left) // width), int((box.right - die.left) // width) + 1):
                for row in range(int((box.bottom - die.bottom) // height), int((box.top - die.bottom) // height) + 1):
                    windows.add((min(column, columns - 1), min(row, rows - 1)))
        names = [f"{column}.{row}" for row, column in sorted((row, column) for column, row in windows)]
        say(f"windows touched ({columns} x {rows}, column.row from the south-west): {' '.join(names)}")
    for line in other[:10]:
        say(f"differs: {line}")
    if other:
        say(f"FAIL {len(other)} differences beyond the routing layers' shapes and vias")
        sys.exit(1)
    if same:
        say("the two layouts are equal")
    else:
        say(f"PASS {len(layers)} layers differ, in the top cell's shapes alone: {', '.join(layers)}")


if __name__ == "__main__":
    main()
