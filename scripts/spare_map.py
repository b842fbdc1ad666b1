#!/usr/bin/env python3
"""Map of the placed spare groups"""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from congestion_map import read_def, read_sizes, write_png  # noqa: E402

GROUP = re.compile(r"- (spare_(write|read)_(\d+)_\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")


# Wire segments of the listed nets in a DEF's NETS section, as (layer, x0, y0, x1, y1) in um
def read_wires(text, units, list_path):
    names = {line.strip() for line in open(list_path)} - {""}
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    segments = []
    found = set()
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-" or words[1] not in names:
            continue
        found.add(words[1])
        if "ROUTED" not in words:
            continue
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
                x_word, y_word = words[index + 1], words[index + 2]
                x = previous[0] if x_word == "*" else int(x_word) / units
                y = previous[1] if y_word == "*" else int(y_word) / units
                if previous is not None and layer.startswith("met"):
                    segments.append((layer, previous[0], previous[1], x, y))
                previous = (x, y)
                index = close + 1
            else:
                index += 1
    missing = names - found
    if missing:
        sys.exit(f"spare_map: {len(missing)} listed nets not in the DEF, {sorted(missing)[0]} first")
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--core-margin", nargs=2, type=float, required=True, help="core margin in um, x and y")
    parser.add_argument("--groups", type=int, required=True, help="groups in each band")
    parser.add_argument("--png", required=True)
    parser.add_argument("--um-per-pixel", type=float, default=2.0)
    parser.add_argument("--nets", help="list of nets whose wires are drawn over the map")
    parser.add_argument("--used", help="list of used spares, drawn in their own colour")
    parser.add_argument("--window", nargs=4, type=float, help="part of the die to draw, x0 y0 x1 y1 in um; the nets' extent by default")
    args = parser.parse_args()

    # Read the macros, the spares and the bands between the macro rows
    die, macros = read_def(args.def_file)
    sizes = read_sizes(args.lef)
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    for master, x, y, orient in macros:
        width, height = sizes[master]
        boxes.append((x, y, x + width, y + height))
    rows = defaultdict(list)
    for box in boxes:
        rows[round(box[1], 2)].append(box)
    if len(rows) != 3:
        sys.exit(f"spare_map: {len(rows)} macro rows found, three expected")
    south, centre, north = (rows[key] for key in sorted(rows))
    core_left = die[0] + args.core_margin[0]
    core_right = die[2] - args.core_margin[0]
    bands = {
        "write": (core_left, max(b[3] for b in south), core_right, min(b[1] for b in centre)),
        "read": (core_left, max(b[3] for b in centre), core_right, min(b[1] for b in north)),
    }
    spares = defaultdict(list)
    for name, band, group, master, x, y in GROUP.findall(text):
        spares[(band, int(group))].append((name, master, int(x) / units, int(y) / units))
    if not spares:
        sys.exit(f"spare_map: no spare cell in {args.def_file}")

    used = set()
    if args.used:
        used = {line.split("#")[0].strip() for line in open(args.used)} - {""}
    wires = read_wires(text, units, args.nets) if args.nets else []

    scale = args.um_per_pixel
    origin_x, origin_y, end_x, end_y = args.window if args.window else (0, 0, die[2], die[3])
    if wires and not args.window:
        margin = 20
        origin_x = max(die[0], min(min(w[1], w[3]) for w in wires) - margin)
        origin_y = max(die[1], min(min(w[2], w[4]) for w in wires) - margin)
        end_x = min(die[2], max(max(w[1], w[3]) for w in wires) + margin)
        end_y = min(die[3], max(max(w[2], w[4]) for w in wires) + margin)
    width = int((end_x - origin_x) / scale) + 1
    height = int((end_y - origin_y) / scale) + 1
    pixels = bytearray(b"\xff" * width * height * 3)

    def paint(x0, y0, x1, y1, colour):
        x0, x1, y0, y1 = x0 - origin_x, x1 - origin_x, y0 - origin_y, y1 - origin_y
        for py in range(max(0, int(y0 / scale)), min(height, int(y1 / scale) + 1)):
            row = (height - 1 - py) * width
            for px in range(max(0, int(x0 / scale)), min(width, int(x1 / scale) + 1)):
                pixels[(row + px) * 3:(row + px) * 3 + 3] = bytes(colour)

    def outline(x0, y0, x1, y1, colour):
        line = scale
        paint(x0, y0, x1, y0 + line, colour)
        paint(x0, y1 - line, x1, y1, colour)
        paint(x0, y0, x0 + line, y1, colour)
        paint(x1 - line, y0, x1, y1, colour)

    # Paint the bands, the planned regions, the macros and each group's cells
    for name, (x0, y0, x1, y1) in bands.items():
        paint(x0, y0, x1, y1, (235, 242, 250) if name == "write" else (250, 242, 230))
        piece = (x1 - x0) / args.groups
        middle = (y0 + y1) / 2
        for group in range(args.groups):
            left = x0 + group * piece
            bottom, top = (y0, middle) if group % 2 == 0 else (middle, y1)
            outline(left, bottom, left + piece, top, (150, 150, 150))
    for x0, y0, x1, y1 in boxes:
        paint(x0, y0, x1, y1, (190, 190, 190))
    for (band, group), cells in sorted(spares.items()):
        for name, master, x, y in cells:
            cell_width, cell_height = sizes[master]
            colour = (200, 30, 30) if "sdfrtp" in master else (30, 30, 160)
            if name in used:
                colour = (240, 150, 0)
            paint(x - 1, y - 1, x + cell_width + 1, y + cell_height + 1, colour)

    # Draw the listed nets' wires, a colour for each layer
    layer_colours = {"met1": (0, 150, 0), "met2": (0, 170, 170), "met3": (160, 0, 160), "met4": (220, 0, 0)}
    half = scale / 2
    for layer, x0, y0, x1, y1 in wires:
        colour = layer_colours.get(layer, (0, 0, 0))
        paint(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half, colour)
    write_png(args.png, width, height, pixels)
    for (band, group), cells in sorted(spares.items()):
        xs = [x for _, _, x, _ in cells]
        ys = [y for _, _, _, y in cells]
        print(f"spare_map: {band} group {group}: {len(cells)} cells from ({min(xs):.1f}, {min(ys):.1f}) "
              f"to ({max(xs):.1f}, {max(ys):.1f}) um")
    if args.nets:
        print(f"spare_map: {len(wires)} wire segments of the nets in {args.nets}")
    print(f"spare_map: wrote {args.png} ({width} x {height} pixels)")


if __name__ == "__main__":
    main()
