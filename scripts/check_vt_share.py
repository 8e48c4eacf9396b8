#!/usr/bin/env python3
"""SLVT share check"""

import argparse
import collections
import re
import sys

LIMIT = 35.0
MACROS = ("fakeregfile_64x64", "fakeram_256x64", "fakeram7_128x64", "fakeregfile_128x64")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "logic", "parameter", "localparam"}


def say(text):
    print(f"check_vt_share: {text}", flush=True)


def masters_of_def(text):
    """The master of every component in a DEF."""
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise ValueError("no COMPONENTS section")
    masters = [words[2] for words in (statement.split() for statement in match.group(2).split(";"))
               if len(words) >= 3 and words[0] == "-"]
    if len(masters) != int(match.group(1)):
        raise ValueError(f"COMPONENTS declares {match.group(1)} but lists {len(masters)}")
    return masters


def masters_of_verilog(text):
    """The cell of every instance in a flat netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        raise ValueError(f"{len(modules)} modules, a flat netlist has one")
    masters = []
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.S)
        if match and match.group(1) not in KEYWORDS:
            masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="final DEF or flat netlist")
    args = parser.parse_args()

    say(f"reading {args.design}")
    try:
        text = open(args.design).read()
        masters = masters_of_def(text) if args.design.endswith(".def") else masters_of_verilog(text)
    except (OSError, ValueError) as error:
        say(f"FAIL cannot read the design: {error}")
        return 1

    # count standard cells by flavour, leaving out macros, taps, fill and decaps
    counts = collections.Counter()
    left_out = collections.Counter()
    unknown = collections.Counter()
    for master in masters:
        if master in MACROS:
            left_out["macros"] += 1
        elif PHYSICAL.match(master):
            left_out["taps and fill"] += 1
        elif FLAVOUR.search(master):
            counts[NAMES[FLAVOUR.search(master).group(1)]] += 1
        else:
            unknown[master] += 1
    if unknown:
        say(f"FAIL {sum(unknown.values())} instances of cells that are neither kit cells nor macros, "
            f"such as {', '.join(sorted(unknown)[:4])}")
        return 1
    total = sum(counts.values())
    if not total:
        say("FAIL no standard cells found")
        return 1

    skipped = ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())) or "nothing"
    say(f"{total} standard cells counted, {skipped} left out")
    for name, count in sorted(counts.items()):
        say(f"{name:5} {count:7d}  {100 * count / total:5.1f}%")
    share = 100 * counts["SLVT"] / total
    verdict = "pass" if share <= LIMIT else "FAIL"
    say(f"{verdict} SLVT share {share:.1f}% of standard cells by count, limit {LIMIT:.0f}%")
    return 0 if share <= LIMIT else 1


if __name__ == "__main__":
    sys.exit(main())
