#!/usr/bin/env python3
"""Cells that an ECO added, removed and moved, logic and fill apart, against the ECO's bounds."""

import argparse
import re
import sys

FILL = re.compile(r"__fill_[0-9]+$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|LOCKED)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s*(\S+)")


def log(message):
    print(f"eco_cells: {message}", flush=True)


def read_components(path):
    """Master, place and orientation of every placed component of a DEF."""
    cells = {}
    inside = False
    text = ""
    with open(path) as definition:
        for line in definition:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            text += line.rstrip("\n") + " "
            if not line.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(text)
            text = ""
            if match:
                name, master, _, x, y, orient = match.groups()
                cells[name.replace("\\", "")] = (master, int(x), int(y), orient)
    if not cells:
        raise ValueError(f"{path} has no placed components")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the frozen layout")
    parser.add_argument("--changed", required=True, help="DEF of the ECO's layout")
    for bound in ("logic-added", "logic-removed", "logic-moved", "fill-added", "fill-removed"):
        parser.add_argument(f"--{bound}-max", type=int, required=True)
    args = parser.parse_args()

    try:
        start = read_components(args.start)
        changed = read_components(args.changed)
    except (OSError, ValueError) as error:
        log(f"FAIL, {error}")
        return 1

    counts = {"logic-added": 0, "logic-removed": 0, "logic-moved": 0, "fill-added": 0, "fill-removed": 0}
    for name, cell in changed.items():
        kind = "fill" if FILL.search(cell[0]) else "logic"
        if name not in start or (kind == "fill" and start[name] != cell):
            counts[f"{kind}-added"] += 1
        elif kind == "logic" and start[name] != cell:
            counts["logic-moved"] += 1
    for name, cell in start.items():
        kind = "fill" if FILL.search(cell[0]) else "logic"
        if name not in changed or (kind == "fill" and changed[name] != cell):
            counts[f"{kind}-removed"] += 1
    log(f"{len(start)} cells in {args.start}, {len(changed)} in {args.changed}")

    failed = False
    for bound, count in counts.items():
        limit = getattr(args, bound.replace("-", "_") + "_max")
        verdict = "PASS" if count <= limit else "FAIL"
        failed |= verdict == "FAIL"
        log(f"{bound.replace('-', ' ')} {count}, at most {limit}: {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
