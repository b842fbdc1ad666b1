#!/usr/bin/env python3
"""Tabulate placement draws: gcell edges short at placement and first global route, and slack."""
import re
import sys
from pathlib import Path

SHORT = re.compile(r"GRT-9012\].* (\d+) gcell edges short")
SLACK = re.compile(r"^worst slack max (-?[\d.]+)", re.M)


def first(pattern, path):
    if not path.exists():
        return None
    found = pattern.findall(path.read_text(errors="replace"))
    return found[0] if found else None


def main():
    print("draw | edges short, placement | edges short, first global route | placed worst slack (ns) | tree-stage worst slack (ns)")
    failed = False
    for folder in map(Path, sys.argv[1:]):
        layout = folder / "layout"
        figures = [first(SHORT, layout / "2_place.log"), first(SHORT, layout / "4_route_probe.log"),
                   first(SLACK, layout / "2_place.log"), first(SLACK, layout / "3_cts.log")]
        failed |= None in figures
        print(" | ".join([folder.name] + [figure if figure is not None else "missing" for figure in figures]))
    if failed:
        sys.exit("draw_table: a draw has a missing figure")


if __name__ == "__main__":
    main()
