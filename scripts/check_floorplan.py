#!/usr/bin/env python3
"""Floorplan and placement check against the plan."""

import argparse
import fnmatch
import re
import subprocess
import sys
from collections import defaultdict

ORIENT_DEF = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}

# How an edge of a macro turns under each DEF orientation
EDGE_TURN = {
    "N": {"W": "W", "E": "E", "S": "S", "N": "N"},
    "FN": {"W": "E", "E": "W", "S": "S", "N": "N"},
    "FS": {"W": "W", "E": "E", "S": "N", "N": "S"},
    "S": {"W": "E", "E": "W", "S": "N", "N": "S"},
}

SETTINGS_DUMP = r"""
source [lindex $argv 0]
foreach name {start_utilization aspect_max halo_um pin_track_um port_pitch_tracks apb_channel
              tap_master tie_master scan_chains scan_in_port scan_out_port scan_enable_port
              lockup_master local_density_max bin_density_max bin_um} {
  puts "set $name [set $name]"
}
puts "list core_margin_um $core_margin_um"
puts "list signal_layers $signal_layers"
puts "list pin_layers $pin_layers"
puts "list sync_first_stage $sync_first_stage"
puts "list scan_twins [dict keys $scan_twins]"
foreach {row plan} $macro_rows {
  foreach {key master orient} $plan {
    puts "macro $row $key $master $orient"
  }
}
foreach {edge patterns} $port_edges {
  foreach pattern $patterns {
    puts "port $edge $pattern"
  }
}
"""


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, text):
        status = "PASS" if passed else "FAIL"
        if not passed:
            self.failures += 1
        print(f"check_floorplan: {status} {name}: {text}", flush=True)

    def note(self, text):
        print(f"check_floorplan: {text}", flush=True)


def read_settings(path):
    run = subprocess.run(["tclsh", "/dev/stdin", path], input=SETTINGS_DUMP,
                         capture_output=True, text=True)
    if run.returncode != 0:
        sys.exit(f"check_floorplan: cannot read {path}: {run.stderr.strip()}")
    settings = {"macros": [], "ports": []}
    for line in run.stdout.splitlines():
        words = line.split()
        if words[0] == "set":
            value = " ".join(words[2:])
            try:
                settings[words[1]] = float(value)
            except ValueError:
                settings[words[1]] = value
        elif words[0] == "list":
            settings[words[1]] = words[2:]
        elif words[0] == "macro":
            settings["macros"].append(tuple(words[1:]))
        elif words[0] == "port":
            settings["ports"].append(tuple(words[1:]))
    return settings


def read_lefs(paths):
    masters = {}
    pitch = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            found = re.search(r"^\s*PITCH\s+([\d.]+)", match.group(2), re.M)
            if found:
                pitch[match.group(1)] = float(found.group(1))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            master = {"width": float(size.group(1)), "height": float(size.group(2)),
                      "class": kind.group(1).strip() if kind else "", "pins": {}}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1\b", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
                master["pins"][pin.group(1)] = {
                    "direction": direction.group(1) if direction else "",
                    "use": use.group(1) if use else "SIGNAL",
                    "rect": tuple(map(float, rect.groups())) if rect else None}
            masters[match.group(1)] = master
    return masters, pitch


def section(text, name):
    match = re.search(rf"^{name}\b[^;]*;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def clean(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS\s+(\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count, _, step, _ = map(int, match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.S | re.M):
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        entry = {"master": match.group(2), "placed": place is not None}
        if place:
            entry.update(x=int(place.group(2)) / units, y=int(place.group(3)) / units, orient=place.group(4))
        components[clean(match.group(1))] = entry
    pins = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "PINS"), re.S | re.M):
        body = match.group(2)
        use = re.search(r"\+\s+USE\s+(\w+)", body)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", body)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", body)
        places = [(int(x) / units, int(y) / units) for x, y in
                  re.findall(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)]
        pins[clean(match.group(1))] = {"use": use.group(1) if use else "SIGNAL", "layers": layers, "places": places,
                                       "direction": direction.group(1) if direction else ""}
    # Vias in supply nets are written as wires of width 0, and their patches as DRCFILL
    special_layers = {layer for layer, width, shape in
                      re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)(?:\s+\+\s+SHAPE\s+(\w+))?", section(text, "SPECIALNETS"))
                      if int(width) > 0 and shape != "DRCFILL"}
    nets = {}
    net_layers = set()
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "NETS"), re.S | re.M):
        body = match.group(2)
        head = body.split(" + ", 1)
        nets[clean(match.group(1))] = [(clean(a), clean(b)) for a, b in
                                       re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])]
        if len(head) > 1:
            net_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", head[1]))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "special_layers": special_layers, "net_layers": net_layers}


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def box_of(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def edge_pins(master, orient):
    counts = {"W": 0, "E": 0, "S": 0, "N": 0}
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND") or pin["rect"] is None:
            continue
        x = (pin["rect"][0] + pin["rect"][2]) / 2
        y = (pin["rect"][1] + pin["rect"][3]) / 2
        distance = {"W": x, "E": master["width"] - x, "S": y, "N": master["height"] - y}
        counts[EDGE_TURN[orient][min(distance, key=distance.get)]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, the netlist entering placement")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    args = parser.parse_args()

    report = Report()
    settings = read_settings(args.settings)
    masters, pitch = read_lefs(args.lef)
    report.note(f"reading {args.floorplan}")
    start = read_def(args.floorplan)
    if args.placed == args.floorplan:
        placed = start
    else:
        report.note(f"reading {args.placed}")
        placed = read_def(args.placed)
    halo = settings["halo_um"]
    tap = settings["tap_master"]

    unknown = sorted({c["master"] for c in placed["components"].values()} - set(masters))
    if unknown:
        sys.exit(f"check_floorplan: no LEF for {', '.join(unknown[:5])}")

    # Outline
    die = placed["die"]
    margin_x, margin_y = map(float, settings["core_margin_um"])
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    aspect = max(core_width / core_height, core_height / core_width)
    report.item("outline", aspect <= settings["aspect_max"] + 1e-9,
                f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f} (at most {settings['aspect_max']})")
    rows_outside = [r for r in placed["rows"] if r[0] < core[0] - 1e-6 or r[2] > core[2] + 1e-6
                    or r[1] < core[1] - 1e-6 or r[1] > core[3] + 1e-6]
    report.item("rows", not rows_outside, f"{len(placed['rows'])} rows, {len(rows_outside)} outside the core")

    # Macros by plan
    macros = {name: c for name, c in placed["components"].items() if masters[c["master"]]["class"].startswith("BLOCK")}
    macro_boxes = {name: box_of(c, masters[c["master"]]) for name, c in macros.items() if c["placed"]}
    planned = {}
    for row, key, master_name, orient in settings["macros"]:
        found = [name for name, c in macros.items()
                 if c["master"] == master_name and re.fullmatch(rf".*{re.escape(key)}[./]u_macro", name)]
        if len(found) != 1:
            report.item(f"{key} placement", False, f"{len(found)} instances of {master_name} found")
            continue
        name = found[0]
        planned.setdefault(row, []).append((key, name, orient))
        component = macros[name]
        report.item(f"{key} orientation", component.get("orient") == ORIENT_DEF[orient],
                    f"{component.get('orient')} (plan {ORIENT_DEF[orient]})")
    report.item("macro count", len(macros) == len(settings["macros"]),
                f"{len(macros)} macros, {len(settings['macros'])} planned")

    # Macro rows, edges and channels
    met2_pitch = pitch.get("met2", 0.46)
    met4_pitch = pitch.get("met4", 0.92)
    bottom_ports = [p for p in placed["pins"] if placed["pins"][p]["use"] == "SIGNAL" and
                    any(fnmatch.fnmatchcase(p, pat) for edge, pat in settings["ports"] if edge == "bottom")]
    for row, members in planned.items():
        boxes = [macro_boxes[name] for _, name, _ in members]
        order = [key for key, _, _ in sorted(members, key=lambda m: macro_boxes[m[1]][0])]
        report.item(f"{row} row order", order == [m[0] for m in members], " ".join(order))
        if row == "north":
            flush = all(abs(b[3] - core[3]) < 0.01 for b in boxes)
            report.item("north row", flush, "flush with the core top" if flush else "not flush with the core top")
        if row == "south":
            flush = all(abs(b[1] - core[1]) < 0.01 for b in boxes)
            report.item("south row", flush, "flush with the core bottom" if flush else "not flush with the core bottom")
        if row in ("north", "south"):
            ends = abs(boxes[0][0] - core[0]) <= met4_pitch and abs(core[2] - boxes[-1][2]) <= met4_pitch
            report.item(f"{row} row ends", ends, f"{boxes[0][0] - core[0]:.2f} and {core[2] - boxes[-1][2]:.2f} um from the core sides")
        pins = [edge_pins(masters[macros[name]["master"]], ORIENT_DEF[orient]) for _, name, orient in members]
        for i in range(1, len(members)):
            facing = pins[i - 1]["E"] + pins[i]["W"]
            need = 2 * halo + facing * settings["pin_track_um"]
            if row == "south" and i == int(settings["apb_channel"]) + 1:
                need = max(need, 2 * halo + len(bottom_ports) * settings["port_pitch_tracks"] * met2_pitch)
            gap = boxes[i][0] - boxes[i - 1][2]
            report.item(f"channel {members[i - 1][0]} to {members[i][0]}", gap >= need - 0.01,
                        f"{gap:.1f} um for {facing} facing pins, at least {need:.1f} um")
    if "north" in planned and "south" in planned and "centre" in planned:
        top = min(macro_boxes[n][1] for _, n, _ in planned["north"])
        bottom = max(macro_boxes[n][3] for _, n, _ in planned["south"])
        centre = [macro_boxes[n] for _, n, _ in planned["centre"]]
        inside = all(b[1] > bottom + halo and b[3] < top - halo for b in centre)
        report.item("centre row", inside, f"banks between {bottom:.1f} and {top:.1f} um with both bands open")

    # Cells, utilization and density
    def cell_area(component):
        master = masters[component["master"]]
        return master["width"] * master["height"]

    start_cells = {n: c for n, c in start["components"].items()
                   if not masters[c["master"]]["class"].startswith("BLOCK") and c["master"] != tap}

    # The spare groups enter detailed placement with the netlist, so they count in the starting
    # utilization; they are created after global placement and read from the placed design
    spares = {n: c for n, c in placed["components"].items() if n.startswith("spare_")}
    spare_area = sum(cell_area(c) for c in spares.values())
    start_cells.update(spares)
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in macro_boxes.values())
    free = core_width * core_height - macro_area
    start_area = sum(cell_area(c) for c in start_cells.values())
    utilization = start_area / free
    target = settings["start_utilization"]
    report.item("starting utilization", abs(utilization - target) <= 0.005,
                f"{100 * utilization:.2f} % ({start_area:.0f} um2 of {len(start_cells)} cells over {free:.0f} um2, "
                f"{len(spares)} spare cells of {spare_area:.0f} um2 among them), plan {100 * target:.0f} %")

    cells = {n: c for n, c in placed["components"].items() if not masters[c["master"]]["class"].startswith("BLOCK")}
    netlist_area = sum(cell_area(c) for n, c in cells.items() if n in start_cells)
    taps = [c for c in cells.values() if c["master"] == tap]
    added = [c for n, c in cells.items() if n not in start_cells and c["master"] != tap]
    tap_area = sum(cell_area(c) for c in taps)
    added_area = sum(cell_area(c) for c in added)
    report.note(f"netlist cells now {netlist_area:.0f} um2 ({100 * netlist_area / free:.2f} %), "
                f"{len(taps)} taps {tap_area:.0f} um2, {len(added)} added cells {added_area:.0f} um2")
    unplaced = [n for n, c in placed["components"].items() if not c["placed"]]
    report.item("placement", not unplaced, f"{len(unplaced)} cells unplaced" + (f", such as {unplaced[0]}" if unplaced else ""))

    haloed = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in macro_boxes.values()]
    keep_out = sum(overlap(h, core) for h in haloed)
    total_area = sum(cell_area(c) for c in cells.values())
    density = total_area / (core_width * core_height - keep_out)
    report.item("local density", density <= settings["local_density_max"],
                f"{100 * density:.1f} % of the core outside macros and halos, at most {100 * settings['local_density_max']:.0f} %")

    # Density in bins, over the room that macros and halos leave
    step = settings["bin_um"]
    columns, lines = int(core_width // step) + 1, int(core_height // step) + 1
    filled = defaultdict(float)
    intruders = []
    for name, c in cells.items():
        if not c["placed"]:
            continue
        box = box_of(c, masters[c["master"]])
        if any(overlap(box, h) > 1e-6 for h in haloed):
            intruders.append(name)
        for column in range(int((box[0] - core[0]) // step), int((box[2] - core[0]) // step) + 1):
            for line in range(int((box[1] - core[1]) // step), int((box[3] - core[1]) // step) + 1):
                bin_box = (core[0] + column * step, core[1] + line * step,
                           core[0] + (column + 1) * step, core[1] + (line + 1) * step)
                filled[(column, line)] += overlap(box, bin_box)
    worst = (0.0, None)
    for (column, line), area in filled.items():
        cell = (core[0] + column * step, core[1] + line * step,
                min(core[0] + (column + 1) * step, core[2]), min(core[1] + (line + 1) * step, core[3]))
        room = (cell[2] - cell[0]) * (cell[3] - cell[1]) - sum(overlap(cell, h) for h in haloed)
        if room > 0.25 * step * step and area / room > worst[0]:
            worst = (area / room, cell)
    where = f" at {worst[1][0]:.0f} {worst[1][1]:.0f} um" if worst[1] else ""
    report.item("bin density", worst[0] <= settings["bin_density_max"],
                f"densest {step:.0f} um bin {100 * worst[0]:.1f} %{where}, at most {100 * settings['bin_density_max']:.0f} %")
    report.item("keep-outs", not intruders,
                f"{len(intruders)} cells in a macro or its {halo:.0f} um halo" + (f", such as {intruders[0]}" if intruders else ""))

    # Ports by edge and layer
    wrong = []
    for name, pin in placed["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        edges = [edge for edge, pattern in settings["ports"] if fnmatch.fnmatchcase(name, pattern)]
        if not pin["places"]:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["places"][0]
        side = {"left": abs(x - die[0]), "right": abs(die[2] - x), "bottom": abs(y - die[1]), "top": abs(die[3] - y)}
        actual = min(side, key=side.get)
        if not edges or edges[0] != actual:
            wrong.append(f"{name} on {actual}, plan {edges[0] if edges else 'none'}")
        elif any(layer not in settings["pin_layers"] for layer in pin["layers"]):
            wrong.append(f"{name} on {pin['layers']}")
    signal_ports = sum(1 for p in placed["pins"].values() if p["use"] == "SIGNAL")
    report.item("pin side", not wrong, f"{signal_ports} ports, {len(wrong)} off plan" + (f", such as {wrong[0]}" if wrong else ""))
    supply = {n: p for n, p in placed["pins"].items() if p["use"] in ("POWER", "GROUND")}
    report.item("supply pins", bool(supply) and all(set(p["layers"]) == {"met5"} for p in supply.values()),
                f"{', '.join(sorted(supply)) or 'none'} on {sorted({l for p in supply.values() for l in p['layers']})}")

    # Routing layers
    low, high = settings["signal_layers"]
    allowed = [f"met{i}" for i in range(int(low[3:]), int(high[3:]) + 1)] + ["li1"]
    above = sorted(l for l in placed["net_layers"] if l.startswith("met") and l not in allowed)
    report.item("routing layers", not above,
                f"signal wires on {sorted(placed['net_layers']) or 'no layer yet'}, allowed {low} to {high}")
    grid_layers = sorted(l for l in placed["special_layers"] if l.startswith("met"))
    report.item("grid layers", set(grid_layers) == {"met1", "met4", "met5"}, f"grid on {grid_layers}, plan met1, met4 and met5")

    # Scan chains
    check_chains(report, settings, masters, placed)

    if report.failures:
        print(f"check_floorplan: {report.failures} checks failed: FAIL")
        return 1
    print("check_floorplan: all checks passed: PASS")
    return 0


def check_chains(report, settings, masters, placed):
    components = placed["components"]
    nets = placed["nets"]
    pin_net = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net

    def output(inst, pin):
        if inst == "PIN":
            return placed["pins"].get(pin, {}).get("direction") == "INPUT"
        master = masters[components[inst]["master"]]
        return master["pins"].get(pin, {}).get("direction") == "OUTPUT"

    def driver(net):
        for inst, pin in nets.get(net, []):
            if output(inst, pin):
                return inst, pin
        return None

    def is_buffer(master):
        return re.fullmatch(r"sky130_fd_sc_hd__(clk)?buf_\d+", master) is not None

    def clock_root(inst, pin):
        for _ in range(64):
            net = pin_net.get((inst, pin))
            source = driver(net) if net else None
            if source is None:
                return None
            inst, _ = source
            if inst == "PIN":
                return source[1]
            master = components[inst]["master"]
            if is_buffer(master) or re.fullmatch(r"sky130_fd_sc_hd__(clk)?inv_\d+", master):
                pin = "A"
            elif "dlclkp" in master or "sdlclkp" in master:
                pin = "CLK"
            else:
                return None
        return None

    lockup = settings["lockup_master"]
    scan_flops = {n for n, c in components.items() if "SCD" in masters[c["master"]]["pins"]}
    plain = [n for n, c in components.items()
             if re.fullmatch(rf"sky130_fd_sc_hd__({'|'.join(settings['scan_twins'])})_\d+", c["master"])]
    report.item("full scan", not plain and scan_flops,
                f"{len(scan_flops)} scan flops, {len(plain)} flops left without scan" + (f", such as {plain[0]}" if plain else ""))

    chains = []
    seen = set()
    broken = []
    for k in range(int(settings["scan_chains"])):
        start = f"{settings['scan_in_port']}[{k}]"
        end = f"{settings['scan_out_port']}[{k}]"
        net = pin_net.get(("PIN", start))
        chain = []
        while net is not None:
            found = []
            pending = [net]
            visited = set()
            while pending:
                current = pending.pop()
                visited.add(current)
                for inst, pin in nets.get(current, []):
                    if inst == "PIN" and pin == end:
                        found.append(("end", None))
                    elif inst != "PIN" and pin == "SCD" and inst in scan_flops:
                        found.append(("flop", inst))
                    elif inst != "PIN" and pin == "D" and components[inst]["master"] == lockup:
                        found.append(("lockup", inst))
                    elif inst != "PIN" and pin == "A" and is_buffer(components[inst]["master"]):
                        onward = pin_net.get((inst, "X"))
                        if onward and onward not in visited:
                            pending.append(onward)
            if len(found) != 1:
                broken.append(f"chain {k} after {len(chain)} cells: {len(found)} successors")
                break
            kind, inst = found[0]
            if kind == "end":
                break
            if inst in seen:
                broken.append(f"chain {k} loops at {inst}")
                break
            seen.add(inst)
            chain.append((kind, inst))
            net = pin_net.get((inst, "Q"))
        chains.append(chain)

    lengths = [sum(1 for kind, _ in chain if kind == "flop") for chain in chains]
    even = max(lengths) - min(lengths) <= 1 if lengths else False
    complete = sum(lengths) == len(scan_flops) and scan_flops
    report.item("scan chains", not broken and even and complete,
                f"lengths {lengths}, {sum(lengths)} of {len(scan_flops)} scan flops stitched"
                + (f"; {broken[0]}" if broken else ""))

    # Clock order within each chain
    mixed = []
    pclk_chains = 0
    for k, chain in enumerate(chains):
        roots = []
        for kind, inst in chain:
            if kind == "flop":
                clock_pin = "CLK" if (inst, "CLK") in pin_net else "CLK_N"
                roots.append(clock_root(inst, clock_pin) or "?")
            else:
                roots.append("lockup")
        text = "".join("L" if r == "lockup" else ("p" if r == "pclk" else ("c" if r == "clk" else "?")) for r in roots)
        if "p" in text:
            pclk_chains += 1
            if not re.fullmatch(r"p+Lc*", text):
                mixed.append(f"chain {k} runs {compress(text)}")
        elif not re.fullmatch(r"c*", text):
            mixed.append(f"chain {k} runs {compress(text)}")
    report.item("chain clocks", not mixed and pclk_chains <= 1,
                f"pclk flops head {pclk_chains} chain(s), then a lockup latch" + (f"; {mixed[0]}" if mixed else ""))

    # Chain ends
    bad_ends = []
    for k, chain in enumerate(chains):
        flops = [inst for kind, inst in chain if kind == "flop"]
        if not flops:
            continue
        last = flops[-1]
        reason = None
        if any(fnmatch.fnmatchcase(last, pattern) for pattern in settings["sync_first_stage"]):
            reason = "by name"
        net = pin_net.get((last, "D"))
        source = driver(net) if net else None
        if source and source[0] != "PIN":
            master = components[source[0]]["master"]
            if master == settings["tie_master"] and (last, "RESET_B") in pin_net:
                reason = "its data input is tied and it has a reset"
            elif source[0] in scan_flops and clock_root(source[0], "CLK") != clock_root(last, "CLK"):
                reason = "its data input comes from another clock"
        if reason:
            bad_ends.append(f"chain {k} ends on {last}, a synchronizer's first stage ({reason})")
    report.item("chain ends", not bad_ends, bad_ends[0] if bad_ends else "no chain ends on a synchronizer's first stage")


def compress(text):
    return re.sub(r"(.)\1*", lambda m: f"{m.group(1)}{len(m.group(0))}", text)


if __name__ == "__main__":
    sys.exit(main())
