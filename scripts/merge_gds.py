#!/usr/bin/env python3
"""GDS merge of the final layout"""

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("gds_file", help="merged GDS to write")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True,
                        help="LEF file, technology first; repeat for each")
    parser.add_argument("--cells", action="append", required=True,
                        help="GDS file with cell layouts; repeat for each")
    parser.add_argument("--allow-empty", action="append", default=[],
                        help="pattern of cell names that may have no layout")
    return parser.parse_args()


def main():
    args = parse_args()

    # Read the DEF with the technology's layer map, but with the LEF files named here by full
    # path, because the technology file finds its own relative to the DEF and drops the vias of
    # a DEF from another folder with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"merge: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"merge: top cell {top.name}, {top.child_instances()} instances, {layout.cells()} cells")

    # replace each cell's LEF view by its layout
    replaced = set()
    for path in args.cells:
        library = db.Layout()
        library.read(path)
        count = 0
        for cell in library.each_cell():
            if cell.name == top.name or not layout.has_cell(cell.name):
                continue
            target = layout.cell(cell.name)
            if cell.name in replaced:
                continue
            target.clear()
            target.copy_tree(cell)
            replaced.add(cell.name)
            count += 1
        print(f"merge: {count} cells from {path}")

    # every placed master needs a layout, or an entry in the allowed list
    masters = set()
    for path in args.lef:
        with open(path) as lef:
            masters.update(line.split()[1] for line in lef if line.startswith("MACRO "))
    missing = []
    allowed = []
    for index in top.each_child_cell():
        name = layout.cell(index).name
        if name in replaced or name not in masters:
            continue
        if any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty):
            allowed.append(name)
        else:
            missing.append(name)
    for name in sorted(allowed):
        print(f"merge: {name} has no layout and keeps its LEF view")
    if missing:
        for name in sorted(missing):
            print(f"merge: ERROR no layout for {name}")
        return 1

    layout.write(args.gds_file)
    print(f"merge: wrote {args.gds_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
