#!/usr/bin/env python3
"""Tabulate placement draws: gcell edges short at placement and at the routing stage's global routes, and slack."""
import re
import sys
from pathlib import Path

SHORT = re.compile(r"GRT-9012\].* (\d+) gcell edges short")
SLACK = re.compile(r"^worst slack max (-?[\d.]+)", re.M)


def found(pattern, path):
    if not path.exists():
        return []
    return pattern.findall(path.read_text(errors="replace"))


def first(pattern, path):
    figures = found(pattern, path)
    return figures[0] if figures else None


def last(pattern, path):
    figures = found(pattern, path)
    return figures[-1] if figures else None


def main():
    print("draw | edges short: placement | first global route | after repairs and antennas "
          "| placed worst slack (ns) | tree-stage worst slack (ns)")
    failed = False
    for folder in map(Path, sys.argv[1:]):
        layout = folder / "layout"
        probe = layout / "4_route_probe.log"
        figures = [first(SHORT, layout / "2_place.log"), first(SHORT, probe), last(SHORT, probe),
                   first(SLACK, layout / "2_place.log"), first(SLACK, layout / "3_cts.log")]
        failed |= None in figures
        print(" | ".join([folder.name] + [figure if figure is not None else "missing" for figure in figures]))
    if failed:
        sys.exit("draw_table: a draw has a missing figure")


if __name__ == "__main__":
    main()
