#!/usr/bin/env python3
"""Class the setup endpoints of path_rows.tcl by unit and pipeline stage."""
import argparse
import re
import sys
from collections import defaultdict


def register_group(name):
    """Name of a register or port without bit indices, cell suffix and pin."""
    name = name.lstrip("\\")
    name = re.sub(r"/[A-Z_0-9]+$", "", name)
    name = re.sub(r"\$_[A-Za-z0-9_]+$", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def unit(group):
    parts = group.split(".")
    if len(parts) == 1:
        return "ports"
    if parts[0] == "gen_lane[]":
        return "product lane"
    return parts[0].removeprefix("u_").replace("_", " ")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rows", help="output of path_rows.tcl")
    parser.add_argument("--limit", type=int, default=0, help="print only the worst N classes")
    parser.add_argument("--rst", action="store_true", help="write a reStructuredText list table")
    args = parser.parse_args()

    classes = defaultdict(list)
    count = 0
    with open(args.rows) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 7:
                sys.exit(f"path_classes: {args.rows}:{number}: cannot read '{line.strip()}'")
            end, start = fields[0], fields[1]
            slack, plain, cell_ns, wire_ns = (float(fields[i]) for i in (2, 3, 5, 6))
            classes[(register_group(start), register_group(end))].append(
                (slack, plain - slack, int(fields[4]), cell_ns, wire_ns))
            count += 1
    print(f"path_classes: {count} endpoints in {len(classes)} classes", file=sys.stderr)

    ordered = sorted(classes.items(), key=lambda item: min(item[1])[0])
    if args.limit:
        ordered = ordered[:args.limit]
    header = ["Unit", "From", "To", "Endpoints", "Worst slack (ns)", "Logic depth",
              "Wire (ns, %)", "Derate (ns)"]
    rows = []
    for (start, end), paths in ordered:
        slack, derate, depth, cell_ns, wire_ns = min(paths)
        share = 100 * wire_ns / (cell_ns + wire_ns) if cell_ns + wire_ns > 0 else 0.0
        rows.append([unit(end), start, end, str(len(paths)), f"{slack:.3f}", str(depth),
                     f"{wire_ns:.2f}, {share:.0f}", f"{derate:.2f}"])
    if args.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        for row in [header] + rows:
            print("   * - " + "\n     - ".join(f"``{c}``" if re.search(r"[a-z_]\.|\[", c) else c for c in row))
        return
    for row in [header] + rows:
        print(" | ".join(row))


if __name__ == "__main__":
    main()
