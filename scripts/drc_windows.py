#!/usr/bin/env python3
"""Die windows that the sign-off DRC runs have checked"""

import argparse
import glob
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
        say(f"{name}: {len(tiles)} windows, {len(new)} new, {len(covered)} of {COLUMNS * ROWS} so far")
        print(f"windows {name}: " + " ".join(f"{column}.{row}" for column, row in sorted(tiles)))

    missing = [(column, row) for row in range(ROWS) for column in range(COLUMNS)
               if (column, row) not in covered]
    say(f"{len(covered)} of {COLUMNS * ROWS} windows checked, {len(missing)} left")
    if missing:
        print("left: " + " ".join(f"{column}.{row}" for column, row in missing))


if __name__ == "__main__":
    main()
