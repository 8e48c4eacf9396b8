#!/usr/bin/env python3
"""Die windows that the sign-off DRC runs have checked"""

import argparse
import glob
import json
import os
import re
import sys

import klayout.db as db

COLUMNS = 22
ROWS = 14


def say(text):
    print(f"drc_windows: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def window_tile(path):
    """Column and row of the window that a clip was cut from.

    The clip holds every shape that touches its window, so a layer can reach far past it, and
    a macro's layers can lie to one side. Each layer whose extent spans less than three windows
    in a direction votes with its centre in that direction, and most of the votes must agree.
    """
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    top = tops[0]
    die = top.dbbox()
    width = die.width() / COLUMNS
    height = die.height() / ROWS
    columns = []
    rows = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        extent = region.bbox().to_dtype(layout.dbu)
        if extent.width() < 3 * width:
            columns.append(int(extent.center().x // width))
        if extent.height() < 3 * height:
            rows.append(int(extent.center().y // height))
    tile = []
    for votes, axis in ((columns, "column"), (rows, "row")):
        if not votes:
            fail(f"{path}: no layer gives the window's {axis}")
        choice = max(set(votes), key=votes.count)
        if votes.count(choice) * 2 <= len(votes):
            fail(f"{path}: the layers disagree on the window's {axis} ({sorted(votes)})")
        tile.append(choice)
    return tuple(tile)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER of a sign-off run with a drc folder")
    parser.add_argument("--def", dest="def_path", help="the layout's DEF, to give each window left its share under macros")
    parser.add_argument("--lef", default="/opt/orfs/flow/platforms/asap7/lef", help="folder of the macros' LEF")
    args = parser.parse_args()

    covered = {}
    for run in args.runs:
        name, _, folder = run.partition("=")
        paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")),
                       key=lambda path: int(re.findall(r"\d+", os.path.basename(path))[0]))
        if not paths:
            fail(f"{folder} holds no drc/window*.gds")
        tiles = set()
        for path in paths:
            column, row = window_tile(path)
            tiles.add((column, row))
        if len(tiles) != len(paths):
            fail(f"{name}: {len(paths)} clips give only {len(tiles)} windows")
        new = tiles - set(covered)
        for tile in tiles:
            covered.setdefault(tile, name)
        try:
            with open(os.path.join(folder, "report.json")) as report:
                drc = json.load(report)["checks"]["drc"]
            judged = drc["figures"]["drc_violations"]["value"]
        except (OSError, KeyError, ValueError) as error:
            fail(f"{name}: no drc result in {folder}/report.json ({error})")
        say(f"{name}: drc {drc['status']}, {judged} judged markers, {len(tiles)} windows, {len(new)} new, "
            f"{len(covered)} of {COLUMNS * ROWS} so far")
        print(f"windows {name}: " + " ".join(f"{column}.{row}" for column, row in sorted(tiles)))

    missing = [(column, row) for row in range(ROWS) for column in range(COLUMNS)
               if (column, row) not in covered]
    say(f"{len(covered)} of {COLUMNS * ROWS} windows checked, {len(missing)} left")
    if missing:
        print("left: " + " ".join(f"{column}.{row}" for column, row in missing))
    if missing and args.def_path:
        for column, row, share in macro_shares(args.def_path, args.lef, missing):
            print(f"left {column}.{row}: {share:.0%} under macros")


def macro_shares(def_path, lef_folder, tiles):
    """Share of each window's area that the layout's macros cover, from the DEF and their LEF."""
    sizes = {}
    macros = db.Region()
    units = None
    die = None
    with open(def_path) as layout:
        for line in layout:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = db.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            elif len(words) > 8 and words[0] == "-" and words[2].startswith("fake") and "(" in words:
                master = words[2]
                if master not in sizes:
                    with open(os.path.join(lef_folder, f"{master}.lef")) as lef:
                        size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", lef.read())
                    if not size:
                        fail(f"no SIZE for {master} in {lef_folder}")
                    sizes[master] = (float(size.group(1)), float(size.group(2)))
                at = words.index("(")
                x, y = int(words[at + 1]), int(words[at + 2])
                width, height = sizes[master]
                if words[at + 4] not in ("N", "S", "FN", "FS"):
                    width, height = height, width
                macros.insert(db.Box(x, y, x + round(width * units), y + round(height * units)))
    if units is None or die is None or macros.is_empty():
        fail(f"{def_path} gives no units, die or macros")
    macros.merge()
    width = die.width() / COLUMNS
    height = die.height() / ROWS
    shares = []
    for column, row in tiles:
        window = db.Region(db.Box(round(column * width), round(row * height),
                                  round((column + 1) * width), round((row + 1) * height)))
        shares.append((column, row, (window & macros).area() / window.area()))
    return shares

if __name__ == "__main__":
    main()
