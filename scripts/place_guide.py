#!/usr/bin/env python3
"""Register placement guide from a placed DEF"""

import argparse
import re
import sys

SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__(s?e?df|sdf|edf|dl)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--source", required=True, help="run and commit that made the DEF, for the header")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the placed registers, leaving out cells that the placement stage makes itself
    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        sys.exit("place_guide: no COMPONENTS section")
    rows = []
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if not match:
            continue
        name, master, _, x, y, orient = match.groups()
        if not SEQUENTIAL.match(master) or name.startswith(("spare_", "scan_lockup_")):
            continue
        rows.append(f"{name} {int(x) / units:.3f} {int(y) / units:.3f} {orient}")
    if not rows:
        sys.exit("place_guide: no registers found")

    # Write one register a line: name, x and y in um, orientation
    with open(arguments.out, "w") as out:
        out.write(f"# Register placement of {arguments.source}, written by scripts/place_guide.py\n")
        out.write("# name x_um y_um orientation\n")
        out.write("\n".join(sorted(rows)) + "\n")
    print(f"place_guide: {len(rows)} registers from {arguments.def_file}")


if __name__ == "__main__":
    main()
