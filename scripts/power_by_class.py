#!/usr/bin/env python3
"""Power of the sign-off run's instances by class"""

import argparse
import csv
import sys

CLASSES = ("memories", "registers", "logic", "buffers and inverters", "clock gates")


def cell_class(cell):
    if cell.startswith("fake"):
        return "memories"
    if cell.startswith(("SDFH", "DFF", "DHL", "DLL")):
        return "registers"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("BUF", "INV", "HB")):
        return "buffers and inverters"
    return "logic"


def read(path):
    """Instances and watts of each class from a power/instances.tsv of the sign-off run."""
    power = {name: [0, 0.0] for name in CLASSES}
    try:
        with open(path) as table:
            rows = list(csv.DictReader(table, delimiter="\t"))
    except OSError as error:
        sys.exit(f"power_by_class: FAIL cannot read {path}: {error}")
    if not rows or "total_w" not in rows[0] or "cell" not in rows[0]:
        sys.exit(f"power_by_class: FAIL {path} has no cell and total_w columns")
    for row in rows:
        entry = power[cell_class(row["cell"])]
        entry[0] += 1
        entry[1] += float(row["total_w"])
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="NAME=PATH of a power/instances.tsv")
    args = parser.parse_args()
    tables = [(run.partition("=")[0], read(run.partition("=")[2])) for run in args.runs]
    print("class".ljust(24) + "".join(f"{name:>24}" for name, _ in tables))
    for name in CLASSES:
        cells = "".join(f"{table[name][0]:>10,} {table[name][1] * 1e3:8.2f} mW " for _, table in tables)
        print(name.ljust(24) + cells)
    totals = "".join(f"{sum(v[1] for v in table.values()) * 1e3:>21.2f} mW" for _, table in tables)
    print("instances".ljust(24) + totals)


if __name__ == "__main__":
    main()
