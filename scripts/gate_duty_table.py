#!/usr/bin/env python3
"""Clock gate duty table"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("log", help="simulator log of the workload with the duty monitor bound")
parser.add_argument("--sink-uw", type=float, default=1.71,
                    help="clock power of the leaves and the level above them per sink, uW")
parser.add_argument("--clock-mw", type=float, default=20.12, help="clock power without the gates, mW")
parser.add_argument("--gated", nargs="*", default=[], help="groups taken, in order")
args = parser.parse_args()

# Read the monitor's lines
rows = []
verdict = None
for line in open(args.log):
    match = re.match(r"^DUTY (\S+) (\d+) (\d+) (\d+)$", line.strip())
    if match:
        name, registers, high, cycles = match.group(1), *map(int, match.groups()[1:])
        rows.append((name, registers, high, cycles))
    elif line.startswith("BENCH "):
        verdict = line.split()[1]
if verdict != "PASS" or not rows or any(row[3] == 0 for row in rows):
    print(f"gate_duty_table: the workload did not pass or gave no duty lines (verdict {verdict})")
    sys.exit(1)

# Estimate each group's saving, largest first
print(f"{'group':22s} {'registers':>9s} {'cycles':>9s} {'duty_%':>8s} {'saving_mW':>9s}")
table = []
for name, registers, high, cycles in rows:
    duty = high / cycles
    saving = registers * args.sink_uw * (1 - duty) / 1000
    table.append((saving, name, registers, high, duty))
for saving, name, registers, high, duty in sorted(table, reverse=True):
    print(f"{name:22s} {registers:9d} {high:9d} {100 * duty:8.3f} {saving:9.2f}")
print(f"workload: {rows[0][3]} cycles of clk out of reset")

# Estimate the clock power with the groups taken
clock = args.clock_mw
savings = {name: saving for saving, name, *_ in table}
for name in args.gated:
    if name not in savings:
        print(f"gate_duty_table: no group {name}")
        sys.exit(1)
    clock -= savings[name]
    print(f"with {name}: {clock:.2f} mW")
