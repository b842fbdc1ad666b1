#!/usr/bin/env python3
"""Clock insertion and power budget from the Liberty"""

import argparse
import bisect
import json
import re
import sys


# Read the cells that a plan names
def read_liberty(path, names):
    text = open(path).read()
    cells = {}
    for name in names:
        start = text.find(f'cell ("{name}")')
        if start < 0:
            sys.exit(f"clock_budget: {name} is not in {path}: FAIL")
        end = text.find('\n    cell (', start + 10)
        cells[name] = parse_cell(text[start:end if end > 0 else len(text)])
    return cells


def parse_table(block, kind):
    match = re.search(kind + r' \("[^"]*"\) \{\s*index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\);\s*values\((.*?)\);', block, re.S)
    if not match:
        return None
    slews = [float(v) for v in match.group(1).split(',')]
    loads = [float(v) for v in match.group(2).split(',')]
    rows = [[float(v) for v in row.split(',')] for row in re.findall(r'"([^"]*)"', match.group(3))]
    return slews, loads, rows


def parse_cell(block):
    cell = {"pins": {}, "arcs": {}, "energy": {}}
    for pin, body in re.findall(r'\n        pin \("(\w+)"\) \{(.*?)\n        \}', block, re.S):
        cap = re.search(r'\n            capacitance : ([\d.]+);', body)
        cell["pins"][pin] = float(cap.group(1)) * 1000 if cap else 0.0
        for timing in re.findall(r'timing \(\) \{(.*?)\n            \}', body, re.S):
            related = re.search(r'related_pin : "(\w+)"', timing).group(1)
            arc = {kind: parse_table(timing, kind) for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
            if arc["cell_rise"] or arc["cell_fall"]:
                cell["arcs"][(related, pin)] = arc
        for power in re.findall(r'internal_power \(\) \{(.*?)\n            \}', body, re.S):
            related = re.search(r'related_pin : "(\w+)"', power)
            if related:
                cell["energy"][(related.group(1), pin)] = {kind: parse_table(power, kind) for kind in ("rise_power", "fall_power")}
    return cell


# Interpolate a table bilinearly, extrapolating past its ends
def lookup(table, slew, load_pf):
    slews, loads, rows = table

    def bracket(axis, value):
        i = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
        return i - 1, i, (value - axis[i - 1]) / (axis[i] - axis[i - 1])

    i0, i1, fs = bracket(slews, slew)
    j0, j1, fl = bracket(loads, load_pf)
    low = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * fl
    high = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * fl
    return low + (high - low) * fs


def arc_of(cell):
    for (related, pin), arc in cell["arcs"].items():
        if related in ("A", "CLK") and pin in ("X", "Y", "GCLK"):
            return related, pin, arc
    sys.exit("clock_budget: no clock arc: FAIL")


def inverting(name):
    return "inv" in name


# Run the rising port edge down a path of stages, or carry on from a stage of an earlier path
def run_path(cells, stages, wire_ff_per_um, start, derate):
    rows = []
    arrival, slew, edge = start
    for stage in stages:
        cell = cells[stage["cell"]]
        _, _, arc = arc_of(cell)
        load = stage_load(cells, stage, wire_ff_per_um)
        out_edge = ("fall" if edge == "rise" else "rise") if inverting(stage["cell"]) else edge
        delay = lookup(arc[f"cell_{out_edge}"], slew, load / 1000)
        out_slew = lookup(arc[f"{out_edge}_transition"], slew, load / 1000)
        arrival += delay * derate
        rows.append((stage["name"], stage["cell"].split("__")[-1], load, out_edge, delay * derate, out_slew, arrival, (arrival, out_slew, out_edge)))
        slew, edge = out_slew, out_edge
    return rows, edge


def stage_load(cells, stage, wire_ff_per_um):
    load = stage.get("wire_um", 0) * wire_ff_per_um + stage.get("extra_ff", 0)
    for master, pin, count in stage.get("pins", []):
        load += count * (cells[master]["pins"][pin] if master in cells else float(pin))
    return load


# Energy of one clock cycle in a level's cells and the pins and wires that they switch
# A level behind a clock gate switches only in the share of cycles that its gate is open.
def level_power(cells, level, wire_ff_per_um, volts, mhz, slew):
    cell = cells[level["cell"]]
    related, pin, _ = arc_of(cell)
    load = stage_load(cells, level, wire_ff_per_um)
    tables = cell["energy"].get((related, pin))
    if not tables:
        sys.exit(f"clock_budget: no internal power of {level['cell']}: FAIL")
    internal = sum(lookup(tables[kind], slew, load / 1000) for kind in ("rise_power", "fall_power"))
    switching = load * volts ** 2 / 1000
    share = level.get("share", 1.0)
    return internal, switching, level["count"] * share * (internal + switching) * mhz / 1000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--power-liberty", required=True)
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()
    plan = json.load(open(args.plan))
    names = sorted({stage["cell"] for path in plan["paths"] for stage in path["stages"]}
                   | {level["cell"] for tree in plan["power"] for level in tree["levels"]}
                   | {pin[0] for path in plan["paths"] for stage in path["stages"] for pin in stage.get("pins", [])
                      if pin[0].startswith("sky130_fd_sc_hd__")})
    print(f"clock_budget: reading {len(names)} cells from {args.liberty} and {args.power_liberty}")
    slow = read_liberty(args.liberty, names)
    typical = read_liberty(args.power_liberty, names)
    wire = plan["wire_ff_per_um"]
    derate = plan["derate"]
    failed = False

    ends = {}
    for path in plan["paths"]:
        start = (0.0, plan["port_slew_ns"], "rise")
        if "from" in path:
            start = ends[path["from"]["path"]][path["from"]["stage"]]
        rows, edge = run_path(slow, path["stages"], wire, start, derate)
        ends[path["name"]] = {row[0]: row[7] for row in rows}
        print(f"\n{path['name']}\n{'-' * len(path['name'])}")
        print(f"{'stage':<26} {'cell':<10} {'load_ff':>8} {'edge':>5} {'delay_ns':>9} {'slew_ns':>8} {'arrival':>8}")
        if "from" in path:
            print(f"from {path['from']['stage']} of {path['from']['path']}, {'rising' if start[2] == 'rise' else 'falling'} at {start[0]:.3f} ns")
        for name, cell, load, out_edge, delay, slew, arrival, _ in rows:
            flag = " over" if slew > plan["slew_limit_ns"] else ""
            print(f"{name:<26} {cell:<10} {load:8.1f} {out_edge:>5} {delay:9.3f} {slew:8.3f} {arrival:8.3f}{flag}")
            failed |= bool(flag)
        limit = plan["insertion_ns"] - plan["margin_ns"]
        if not path.get("judged", True):
            print(f"sink at {rows[-1][6]:.3f} ns, for comparison only")
            continue
        arrival = rows[-1][6]
        residue = plan["extraction_residue_ns"]
        verdict = "within" if arrival + residue <= limit else "over"
        failed |= arrival + residue > limit or edge != "rise"
        print(f"sink at {arrival:.3f} ns, {arrival + residue:.3f} ns with the extraction's {residue} ns, {verdict} "
              f"{limit:.2f} ns (insertion {plan['insertion_ns']} ns less {plan['margin_ns']} ns of margin), "
              f"{'rising' if edge == 'rise' else 'falling'} edge at the sink")

    print("\nClock power by level (typical corner, energy in pJ a cycle)")
    for tree in plan["power"]:
        print(f"\n{tree['name']}")
        print(f"{'level':<26} {'cells':>6} {'share':>6} {'cell':<10} {'load_ff':>8} {'internal':>9} {'switching':>9} {'power_mw':>9}")
        total = 0.0
        for level in tree["levels"]:
            internal, switching, power = level_power(typical, level, wire, plan["power_volts"], plan["clock_mhz"],
                                                     plan["power_slew_ns"])
            total += power
            print(f"{level['name']:<26} {level['count']:6d} {level.get('share', 1.0):6.3f} "
                  f"{level['cell'].split('__')[-1]:<10} {stage_load(typical, level, wire):8.1f} {internal:9.4f} "
                  f"{switching:9.4f} {power:9.2f}")
        print(f"{'total':<26} {'':>6} {'':>6} {'':<10} {'':>8} {'':>9} {'':>9} {total:9.2f}")
    print(f"\nclock_budget: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
