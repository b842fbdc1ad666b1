#!/usr/bin/env python3
"""Wire length by layer of the changed nets, before and after the metal-only ECO"""

import argparse
import re
import sys
from collections import defaultdict

LAYERS = ("li1", "met1", "met2", "met3", "met4", "met5")


# Wire length by layer of each listed net in a DEF's NETS section, in um
def lengths(path, names):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"wire_table: cannot read {path}: {error}")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    found = {}
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-" or words[1] not in names:
            continue
        name = words[1]
        wire = defaultdict(float)
        if "ROUTED" in words:
            words = words[words.index("ROUTED"):]
            layer = None
            previous = None
            index = 0
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "NEW"):
                    layer = words[index + 1]
                    previous = None
                    index += 2
                elif word == "RECT":
                    index = words.index(")", index) + 1
                elif word == "(":
                    close = words.index(")", index)
                    x = previous[0] if words[index + 1] == "*" else int(words[index + 1]) / units
                    y = previous[1] if words[index + 2] == "*" else int(words[index + 2]) / units
                    if previous is not None:
                        wire[layer] += abs(x - previous[0]) + abs(y - previous[1])
                    previous = (x, y)
                    index = close + 1
                else:
                    index += 1
        found[name] = wire
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="DEF of release 2.1")
    parser.add_argument("--after", required=True, help="DEF of release 2.2")
    parser.add_argument("--nets", required=True, help="list of the changed nets")
    args = parser.parse_args()
    names = [line.strip() for line in open(args.nets) if line.strip()]
    before = lengths(args.before, set(names))
    after = lengths(args.after, set(names))
    missing = [name for name in names if name not in after]
    if missing:
        sys.exit(f"wire_table: {len(missing)} changed nets are not in {args.after}, {missing[0]} first")

    # One row per net, then the totals by layer
    print(f"wire_table: {len(names)} changed nets, {sum(name in before for name in names)} of them in release 2.1")
    header = " ".join(f"{layer:>8}" for layer in LAYERS[1:5])
    print(f"{'net':42} {'release':>8} {header} {'total':>8}")
    totals = {key: defaultdict(float) for key in ("2.1", "2.2")}
    for name in names:
        for key, table in (("2.1", before), ("2.2", after)):
            if name not in table:
                continue
            wire = table[name]
            for layer in LAYERS:
                totals[key][layer] += wire[layer]
            row = " ".join(f"{wire[layer]:8.1f}" for layer in LAYERS[1:5])
            print(f"{name:42} {key:>8} {row} {sum(wire.values()):8.1f}")
    for key in ("2.1", "2.2"):
        row = " ".join(f"{totals[key][layer]:8.1f}" for layer in LAYERS[1:5])
        print(f"{'total':42} {key:>8} {row} {sum(totals[key].values()):8.1f}")
    for key in ("2.1", "2.2"):
        if totals[key]["li1"] or totals[key]["met5"]:
            print(f"wire_table: release {key} has {totals[key]['li1']:.1f} um on li1 and {totals[key]['met5']:.1f} um on met5")


if __name__ == "__main__":
    main()
