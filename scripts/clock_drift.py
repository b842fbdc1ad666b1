#!/usr/bin/env python3
"""Clock insertion and skew of a changed layout against its start."""

import argparse
import re
import sys

SPREAD = re.compile(r"clock_tree_check: (\S+) (\S+): (\S+): [0-9]+ pins, [0-9]+ sinks, "
                    r"insertion ([0-9.]+) to ([0-9.]+) ns \(mean [0-9.]+\), skew ([0-9.]+) ns")


def log(message):
    print(f"clock_drift: {message}", flush=True)


def read_spread(path, clock):
    """Latest insertion and skew of one clock in a clock tree check log."""
    found = []
    with open(path) as text:
        for line in text:
            match = SPREAD.match(line)
            if match and match.group(3) == clock:
                found.append((float(match.group(5)), float(match.group(6))))
    if len(found) != 1:
        raise ValueError(f"{path}: {len(found)} insertion lines for {clock}, expected one")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="clock tree check log of the start layout")
    parser.add_argument("--changed", required=True, help="clock tree check log of the changed layout")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--allowance-ns", type=float, default=0.010)
    args = parser.parse_args()

    try:
        start = read_spread(args.start, args.clock)
        changed = read_spread(args.changed, args.clock)
    except (OSError, ValueError) as error:
        log(f"FAIL, {error}")
        return 1

    failed = False
    for index, measure in enumerate(("insertion", "skew")):
        worse = changed[index] - start[index]
        verdict = "PASS" if worse <= args.allowance_ns + 1e-9 else "FAIL"
        failed |= verdict == "FAIL"
        log(f"{args.clock} {measure} {changed[index]:.3f} ns against {start[index]:.3f} ns at the start, "
            f"{worse * 1000:+.0f} ps, allowance {args.allowance_ns * 1000:.0f} ps: {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
