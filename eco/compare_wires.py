#!/usr/bin/env python3
"""Wire changes between two DEFs"""

import argparse
import collections
import re
import sys

KEYWORDS = {"RECT", "MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL", "*", "(", ")"}


def say(text):
    print(f"compare_wires: {text}", flush=True)


def lef_via_cuts(path):
    """Cut layer of each via that the technology LEF defines."""
    cuts = {}
    via = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            via = words[1]
        elif via and len(words) >= 2 and words[0] == "LAYER" and re.fullmatch(r"V\d+", words[1].rstrip(";")):
            cuts[via] = words[1].rstrip(";")
        elif via and words[:2] == ["END", via]:
            via = None
    return cuts


def read_def(path):
    """Sections of a DEF that a metal-only change must keep, and each net's pins and wire elements."""
    text = open(path).read()
    sections = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES", "ROWS"):
        if name == "ROWS":
            found = "\n".join(re.findall(r"^ROW .*$", text, re.M))
        else:
            match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
            found = match.group(1) if match else None
        sections[name] = found
    die = re.search(r"^DIEAREA .*$", text, re.M)
    sections["DIEAREA"] = die.group(0) if die else None
    cuts = {}
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if vias:
        for name, layers in re.findall(r"-\s+(\S+)\s.*?\+ LAYERS (\S+ \S+ \S+)", vias.group(1)):
            cuts[name] = layers.split()[1]
    nets_section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
    if not nets_section:
        raise ValueError(f"no NETS section in {path}")
    nets = {}
    for statement in nets_section.group(2).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, body = match.group(1), match.group(2)
        parts = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", body, maxsplit=1)
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", parts[0].split("+")[0]))
        elements = collections.Counter()
        if len(parts) > 1:
            wiring = re.split(r"\s\+\s(?!ROUTED|FIXED|COVER|NOSHIELD)[A-Z]", parts[1])[0]
            for element in re.split(r"\bNEW\b", wiring):
                words = element.split()
                if words:
                    elements[" ".join(words)] += 1
        if name in nets:
            raise ValueError(f"net {name} is listed twice in {path}")
        nets[name] = (pins, elements)
    if len(nets) != int(nets_section.group(1)):
        raise ValueError(f"NETS declares {nets_section.group(1)} but lists {len(nets)} in {path}")
    return sections, cuts, nets


def element_layers(element, cuts):
    """Layers of a wire element: its routing layer where it holds a segment or a patch, and the
    cut layer of each via. A via alone at a point leaves the routing layer out, although its
    enclosures lie on the metal above and below."""
    words = element.split()
    points = len(re.findall(r"\(", element)) - (1 if "RECT" in words else 0)
    layers = set()
    if points >= 2 or "RECT" in words:
        layers.add(words[0])
    for word in words[1:]:
        if word in cuts:
            layers.add(cuts[word])
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF before the change")
    parser.add_argument("after", help="DEF after the change")
    parser.add_argument("--tech", required=True, help="technology LEF, for the cut layer of each via")
    parser.add_argument("--list", type=int, default=20, help="rerouted nets to list by name")
    args = parser.parse_args()

    try:
        cuts = lef_via_cuts(args.tech)
        say(f"reading {args.before}")
        before_sections, before_cuts, before = read_def(args.before)
        say(f"reading {args.after}")
        after_sections, after_cuts, after = read_def(args.after)
    except (OSError, ValueError) as error:
        say(f"FAIL cannot read the layouts: {error}")
        return 1
    cuts.update(before_cuts)
    cuts.update(after_cuts)

    # base layers and the grid
    failed = False
    for name, text in before_sections.items():
        if text is None or after_sections[name] is None:
            say(f"FAIL no {name} in one of the layouts")
            failed = True
        elif text != after_sections[name]:
            say(f"FAIL {name} differ")
            failed = True
        else:
            say(f"{name} unchanged")

    # nets whose pins or wires changed
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    reconnected = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    rerouted = []
    by_layer = collections.Counter()
    for name in sorted(set(before) | set(after)):
        old = before.get(name, (None, collections.Counter()))[1]
        new = after.get(name, (None, collections.Counter()))[1]
        if old == new:
            continue
        rerouted.append(name)
        changed = (old - new) + (new - old)
        layers = set()
        for element in changed:
            layers |= element_layers(element, cuts)
        for layer in layers:
            by_layer[layer] += 1
        if len(rerouted) <= args.list:
            say(f"  {name}: {sum(old.values())} -> {sum(new.values())} wire elements, "
                f"changed on {', '.join(sorted(layers, key=layer_order))}")

    say(f"nets: {len(before)} before, {len(after)} after, {len(added)} added ({', '.join(added) or 'none'}), "
        f"{len(removed)} removed ({', '.join(removed) or 'none'})")
    say(f"nets with changed pins: {len(reconnected)} ({', '.join(reconnected) or 'none'})")
    say(f"nets rerouted: {len(rerouted)}")
    say(f"{'layer':6} {'nets':>5}")
    for layer in sorted(by_layer, key=layer_order):
        say(f"{layer:6} {by_layer[layer]:5d}")
    untouched = [layer for layer in sorted(set(cuts.values()) | {f"M{index}" for index in range(1, 10)},
                                           key=layer_order) if layer not in by_layer]
    say(f"layers with no changed wire: {', '.join(untouched)}")
    if failed:
        say("FAIL the change is not metal-only")
        return 1
    say("pass cells, pins, grid, rows and blockages unchanged")
    return 0


def layer_order(layer):
    match = re.fullmatch(r"([MV])(\d+)", layer)
    if not match:
        return (99, layer)
    return (int(match.group(2)) * 2 + (1 if match.group(1) == "V" else 0), layer)


if __name__ == "__main__":
    sys.exit(main())
