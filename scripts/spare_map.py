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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--core-margin", nargs=2, type=float, required=True, help="core margin in um, x and y")
    parser.add_argument("--groups", type=int, required=True, help="groups in each band")
    parser.add_argument("--png", required=True)
    parser.add_argument("--um-per-pixel", type=float, default=2.0)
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
        spares[(band, int(group))].append((master, int(x) / units, int(y) / units))
    if not spares:
        sys.exit(f"spare_map: no spare cell in {args.def_file}")

    scale = args.um_per_pixel
    width = int(die[2] / scale) + 1
    height = int(die[3] / scale) + 1
    pixels = bytearray(b"\xff" * width * height * 3)

    def paint(x0, y0, x1, y1, colour):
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
        for master, x, y in cells:
            cell_width, cell_height = sizes[master]
            colour = (200, 30, 30) if "sdfrtp" in master else (30, 30, 160)
            paint(x - 1, y - 1, x + cell_width + 1, y + cell_height + 1, colour)
    write_png(args.png, width, height, pixels)
    for (band, group), cells in sorted(spares.items()):
        xs = [x for _, x, _ in cells]
        ys = [y for _, _, y in cells]
        print(f"spare_map: {band} group {group}: {len(cells)} cells from ({min(xs):.1f}, {min(ys):.1f}) "
              f"to ({max(xs):.1f}, {max(ys):.1f}) um")
    print(f"spare_map: wrote {args.png} ({width} x {height} pixels)")


if __name__ == "__main__":
    main()
