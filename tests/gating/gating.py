#!/usr/bin/env python3
"""Gating check: registers behind every clock gate, a monitor for the testbench, a proof per gate.

Subcommands:
  extract  elaborate the RTL with Yosys (read_slang), clock_gate as a black box, and list every
           clock_gate instance with the registers whose clock it drives (the automatic source);
           cross-check the list against a synthesized netlist when one is given
  monitor  write a top that instantiates the locked testbench and checks, every clk cycle, that
           no register behind a gate changes across an edge at which the gate's enable is low
  prove    for every gate that drives registers, prove the same property on its unit by SAT
           induction in Yosys, with the gate transparent and asynchronous resets made synchronous
  report   read the simulation logs and the proofs and give the verdict per gate

Only Yosys, an open tool, is run here; the simulator is run from tools/gating.mk.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
TRANSPARENT_CELLS = os.path.join(HERE, "transparent_cells.sv")
QUALIFIERS = os.path.join(HERE, "qualifiers.json")
TB_INSTANCE = "tb"          # the testbench instance in the monitor's top
DUT_INSTANCE = "dut"        # the design instance in the locked testbench
RESET_PORT = "rst_n"        # the unit's asynchronous reset, active low, when it has one


def fail(message):
    print(f"gating: {message}: FAIL")
    sys.exit(1)


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], capture_output=True, text=True)
    return result.returncode


def slang_read(files, top, macros):
    blackboxes = " ".join(f"--blackboxed-module {m}" for m in macros)
    return f"read_slang --top {top} {blackboxes} {' '.join(files)}"


# ------------------------------------------------------------------------------------------------
# extract

def cell_word(cell_name):
    """The SV name of the register word a flop cell of read_slang drives, or None."""
    if cell_name.startswith("$driver$"):
        return cell_name[len("$driver$"):]
    match = re.match(r"^\$memory\\(.*)\$\d+$", cell_name)
    if match:
        return match.group(1)
    return None


def unit_module(src):
    """The module that holds a source position "file:line.col" (one module a file, or the last
    module that starts before the line)."""
    match = re.match(r"^(.*):(\d+)\.\d+", src.split("|")[0])
    if not match:
        return None
    path, line = match.group(1), int(match.group(2))
    name = None
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            if number > line:
                break
            found = re.match(r"^\s*module\s+(\w+)", text)
            if found:
                name = found.group(1)
    return name


def netlist_flops(netlist):
    """Flops of a synthesized netlist by the clock gate cell that drives their clock."""
    text = open(netlist).read()
    instance = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    gates = {}
    flops = []
    for match in instance.finditer(text):
        cell, name, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S))
        name = name.lstrip("\\")
        if "dlclkp" in cell:
            gates[pins.get("GCLK")] = re.sub(r"\.u_cell$", "", name)
        elif "CLK" in pins and re.search(r"__(e?df|sdf|dfr|dfb|dfs)", cell):
            flops.append((name, pins["CLK"]))
    by_gate = {}
    for name, clock in flops:
        if clock in gates:
            word = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
            by_gate.setdefault(gates[clock], []).append(word)
    return gates, by_gate


def command_extract(args):
    files = [os.path.join(args.rtl_root, f) for f in args.files]
    os.makedirs(args.out_dir, exist_ok=True)
    flat = os.path.join(args.out_dir, "flat.json")
    script = "; ".join([
        slang_read([TRANSPARENT_CELLS] + files + args.models, args.top, ["clock_gate"] + args.macros),
        f"hierarchy -top {args.top}", "proc", "flatten", "memory_map", "opt_clean",
        f"write_json {flat}",
    ])
    if yosys(script, os.path.join(args.out_dir, "extract.log")) != 0:
        fail(f"Yosys could not elaborate the RTL, see {args.out_dir}/extract.log")
    module = json.load(open(flat))["modules"][args.top]
    gates = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "clock_gate":
            path = name
            parent = path.rsplit(".", 1)[0] if "." in path else ""
            src = cell.get("attributes", {}).get("src", "")
            gates[cell["connections"]["gated_clk"][0]] = {
                "gate": path, "parent": parent, "unit": unit_module(src), "src": src,
                "words": [], "registers": 0, "other_loads": 0,
                "has_reset": (f"{parent}.{RESET_PORT}" if parent else RESET_PORT) in module["netnames"]}
    problems = []
    for name, cell in module["cells"].items():
        if "dff" not in cell["type"]:
            if cell["type"] != "clock_gate":
                for port, bits in cell["connections"].items():
                    for bit in bits:
                        if bit in gates:
                            gates[bit]["other_loads"] += 1
            elif cell["connections"]["clk"][0] in gates:
                problems.append(f"{name}: its clock comes from another gate, which the check does not handle")
            continue
        clock = cell["connections"].get("CLK", [None])[0]
        if clock in gates:
            entry = gates[clock]
            word = cell_word(name)
            width = len(cell["connections"]["Q"])
            wire = module["netnames"].get(word) if word else None
            if wire is None or sorted(map(str, wire["bits"])) != sorted(map(str, cell["connections"]["Q"])):
                problems.append(f"{entry['gate']}: cannot name the register of flop cell {name}")
                continue
            if not word.startswith(entry["parent"] + ".") and entry["parent"]:
                problems.append(f"{entry['gate']}: register {word} lies outside the gate's unit")
                continue
            entry["words"].append({"name": word, "width": width})
            entry["registers"] += width
    for entry in gates.values():
        entry["words"].sort(key=lambda w: natural_key(w["name"]))
    result = sorted(gates.values(), key=lambda e: e["gate"])
    if args.netlist:
        if not os.path.exists(args.netlist):
            problems.append(f"no netlist {args.netlist} to cross-check against")
        else:
            _, by_gate = netlist_flops(args.netlist)
            for entry in result:
                names = by_gate.pop(entry["gate"], [])
                words = {}
                for bit in names:
                    for word in entry["words"]:
                        if bit.startswith(word["name"] + "["):
                            words[word["name"]] = words.get(word["name"], 0) + 1
                            break
                    else:
                        problems.append(f"{entry['gate']}: netlist flop {bit} is behind the gate but not in the monitor's list")
                for word in entry["words"]:
                    if words.get(word["name"], 0) != word["width"] and not (word["width"] == 1 and word["name"] in names):
                        problems.append(f"{entry['gate']}: {word['name']} has {word['width']} bits in the RTL and "
                                        f"{words.get(word['name'], 0)} flops in the netlist")
                entry["netlist_flops"] = len(names)
            for gate in by_gate:
                problems.append(f"netlist gate {gate} drives flops but the RTL has no such clock_gate")
    json.dump({"top": args.top, "gates": result}, open(args.out, "w"), indent=1)
    for entry in result:
        kind = f"{entry['registers']} registers in {len(entry['words'])} words" if entry["registers"] else "no registers"
        extra = f", {entry['other_loads']} loads that are not registers (macro clock pins)" if entry["other_loads"] else ""
        cross = f", netlist {entry['netlist_flops']} flops" if "netlist_flops" in entry else ""
        print(f"gating: {entry['gate']} ({entry['unit']}): {kind}{extra}{cross}")
    if problems:
        for problem in problems:
            print(f"gating: {problem}")
        fail("the register list is not complete")


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# ------------------------------------------------------------------------------------------------
# qualifiers: pipeline registers that load on every edge of their clock and whose value only
# matters under a valid bit; for them the check is that the gate is open whenever they must load

def qualifiers_for(entry, table):
    """(word, qualifier expression relative to the unit) for the entry's qualified words."""
    rules = table.get(entry["unit"], {})
    used = set()
    result = {}
    for word in entry["words"]:
        relative = word["name"][len(entry["parent"]) + 1:] if entry["parent"] else word["name"]
        for prefix, qualifier in rules.items():
            if relative == prefix or relative.startswith(prefix + "["):
                result[word["name"]] = qualifier
                used.add(prefix)
    unused = set(rules) - used
    return result, unused


def load_qualifiers():
    table = json.load(open(QUALIFIERS)) if os.path.exists(QUALIFIERS) else {}
    return {unit: rules for unit, rules in table.items() if not unit.startswith("_")}


# ------------------------------------------------------------------------------------------------
# monitor

def command_monitor(args):
    data = json.load(open(args.gates))
    table = load_qualifiers()
    lines = [
        "// Generated by tests/gating/gating.py monitor: do not edit",
        "`timescale 1ns/1ps",
        "module gating_top;",
        f"  pulse_correlator_tb {TB_INSTANCE} ();",
    ]
    for index, entry in enumerate(g for g in data["gates"] if g["registers"]):
        root = f"{TB_INSTANCE}.{DUT_INSTANCE}"
        scope = f"{root}.{entry['parent']}" if entry["parent"] else root
        gate = f"{root}.{entry['gate']}"
        qualified, _ = qualifiers_for(entry, table)
        held = [w for w in entry["words"] if w["name"] not in qualified]
        n_held = sum(w["width"] for w in held)
        p = f"g{index}"
        reset = f"{scope}.{RESET_PORT}" if entry.get("has_reset", True) else "1'b1"
        lines += [
            f"  // {entry['gate']}: {entry['registers']} registers",
            f"  wire {p}_clk = {gate}.clk;",
            f"  wire {p}_en = {gate}.enable;",
            f"  wire {p}_rst_n = {reset};",
            f"  logic {p}_armed = 1'b0;",
            f"  logic {p}_prev_en;",
            f"  logic {p}_reset_seen = 1'b1;",
            f"  longint {p}_cycles = 0, {p}_low = 0, {p}_violations = 0, {p}_qualified_violations = 0, {p}_free_changes = 0;",
            f"  always @(negedge {p}_rst_n) {p}_reset_seen = 1'b1;",
        ]
        if held:
            lines.append(f"  wire [{n_held - 1}:0] {p}_q = {{")
            lines.append(",\n".join(f"    {root}.{w['name']}" for w in held))
            lines.append("  };")
            lines.append(f"  logic [{n_held - 1}:0] {p}_prev;")
        free = [w for w in entry["words"] if w["name"] in qualified]
        n_free = sum(w["width"] for w in free)
        if free:
            lines.append(f"  wire [{n_free - 1}:0] {p}_free = {{")
            lines.append(",\n".join(f"    {root}.{w['name']}" for w in free))
            lines.append("  };")
            lines.append(f"  logic [{n_free - 1}:0] {p}_free_prev;")
        body = [
            f"  always @(posedge {p}_clk) begin",
            f"    if ({p}_armed && !{p}_reset_seen && {p}_rst_n === 1'b1) begin",
            f"      {p}_cycles = {p}_cycles + 1;",
            f"      if ({p}_prev_en !== 1'b1) begin",
            f"        {p}_low = {p}_low + 1;",
        ]
        if held:
            body += [
                f"        if ({p}_q !== {p}_prev) begin",
                f"          {p}_violations = {p}_violations + 1;",
                f"          if ({p}_violations <= 5)",
                f"            for (int i = 0; i < {n_held}; i++)",
                f"              if ({p}_q[i] !== {p}_prev[i]) begin",
                f"                $display(\"GATING VIOLATION gate={entry['gate']} time=%0t bit=%0d %b->%b\", $time, i, {p}_prev[i], {p}_q[i]);",
                f"                break;",
                f"              end",
                f"        end",
            ]
        if free:
            # For information only: qualified registers that take a new value while the gate is closed
            body += [f"        if ({p}_free !== {p}_free_prev) {p}_free_changes = {p}_free_changes + 1;"]
        body += ["      end", "    end"]
        # A qualified word must load whenever its qualifier is high at this edge, so the gate must be open
        for name, qualifier in qualified.items():
            expr = f"{scope}.{qualifier}"
            body += [
                f"    if (!{p}_reset_seen && {p}_rst_n === 1'b1 && {expr} === 1'b1 && {p}_en !== 1'b1) begin",
                f"      {p}_qualified_violations = {p}_qualified_violations + 1;",
                f"      if ({p}_qualified_violations <= 5)",
                f"        $display(\"GATING VIOLATION gate={entry['gate']} time=%0t {name} must load ({qualifier}) with the enable low\", $time);",
                f"    end",
            ]
        body += [
            f"    {p}_prev_en = {p}_en;",
        ]
        if held:
            body.append(f"    {p}_prev = {p}_q;")
        if free:
            body.append(f"    {p}_free_prev <= {p}_free;")
        body += [
            f"    {p}_armed = 1'b1;",
            f"    {p}_reset_seen = ({p}_rst_n !== 1'b1);",
            "  end",
        ]
        # Sample before the edge's own updates: the design loads with nonblocking assignments
        body = [b.replace(f"{p}_prev_en = {p}_en;", f"{p}_prev_en <= {p}_en;")
                 .replace(f"{p}_prev = {p}_q;", f"{p}_prev <= {p}_q;") for b in body]
        lines += body
        lines += [
            "  final",
            f"    $display(\"GATING RESULT gate={entry['gate']} registers={entry['registers']} held={n_held} "
            f"qualified={entry['registers'] - n_held} cycles=%0d enable_low=%0d violations=%0d free_changes=%0d\", "
            f"{p}_cycles, {p}_low, {p}_violations + {p}_qualified_violations, {p}_free_changes);",
        ]
    lines.append("endmodule")
    open(args.out, "w").write("\n".join(lines) + "\n")
    print(f"gating: monitor {args.out} written")


# ------------------------------------------------------------------------------------------------
# prove

def command_prove(args):
    data = json.load(open(args.gates))
    table = load_qualifiers()
    files = [os.path.join(args.rtl_root, f) for f in args.files]
    os.makedirs(args.out_dir, exist_ok=True)
    results = {}

    def one(entry):
        tag = re.sub(r"[^A-Za-z0-9]+", "_", entry["gate"]).strip("_")
        work = os.path.join(args.out_dir, tag)
        os.makedirs(work, exist_ok=True)
        start = time.time()
        verdict, detail = prove_gate(entry, table, files, args, work)
        return entry["gate"], entry["unit"], verdict, detail, time.time() - start

    from concurrent.futures import ThreadPoolExecutor
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for gate, unit, verdict, detail, elapsed in pool.map(one, [g for g in data["gates"] if g["registers"]]):
            results[gate] = {"verdict": verdict, "detail": detail, "seconds": round(elapsed, 1)}
            print(f"gating: proof {gate} on {unit}: {verdict} ({detail}, {elapsed:.1f} s)")
    json.dump(results, open(os.path.join(args.out_dir, "proofs.json"), "w"), indent=1)


def prove_gate(entry, table, files, args, work):
    unit = entry["unit"]
    if not unit:
        return "ERROR", "the gate's unit module is not known"
    ports_json = os.path.join(work, "ports.json")
    # write_json of the whole unit gives its ports
    script = "; ".join([
        slang_read([TRANSPARENT_CELLS] + files + args.models, unit, args.macros),
        f"hierarchy -top {unit}", f"write_json {ports_json}"])
    if yosys(script, os.path.join(work, "ports.log")) != 0:
        return "ERROR", f"Yosys could not elaborate {unit}"
    ports = json.load(open(ports_json))["modules"][unit]["ports"]
    qualified, unused = qualifiers_for(entry, table)
    if unused:
        return "ERROR", f"qualifiers match no register: {', '.join(sorted(unused))}"
    parent = entry["parent"]
    gate_rel = entry["gate"][len(parent) + 1:] if parent else entry["gate"]

    def rel(name):
        return name[len(parent) + 1:] if parent else name

    held = [w for w in entry["words"] if w["name"] not in qualified]
    n_held = sum(w["width"] for w in held)
    lines = ["// Generated by tests/gating/gating.py prove: do not edit", "module gating_proof ("]
    decls = []
    for name, port in ports.items():
        width = len(port["bits"])
        kind = "input" if port["direction"] == "input" else "output"
        decls.append(f"  {kind} logic [{width - 1}:0] {name}")
    lines.append(",\n".join(decls))
    lines.append(");")
    lines.append(f"  {unit} u (.*);")
    reset = f"u.{RESET_PORT}" if RESET_PORT in ports else "1'b1"
    lines += [
        f"  wire en = u.{gate_rel}.enable;",
        f"  wire reset_off = ({reset} == 1'b1);",
        "  logic armed = 1'b0;",
        "  logic prev_en = 1'b0;",
        "  logic prev_reset_off = 1'b0;",
    ]
    if held:
        lines.append(f"  wire [{n_held - 1}:0] q = {{")
        lines.append(",\n".join(f"    u.{rel(w['name'])}" for w in held))
        lines.append("  };")
        lines.append(f"  logic [{n_held - 1}:0] prev;")
    lines += [f"  always_ff @(posedge u.{gate_rel}.clk) begin",
              "    armed <= 1'b1;", "    prev_en <= en;", "    prev_reset_off <= reset_off;"]
    if held:
        lines.append("    prev <= q;")
    lines.append("  end")
    if held:
        lines += ["  // No register of the group changes across an edge at which the enable was low",
                  "  always_comb if (armed && !prev_en && prev_reset_off && reset_off) assert (q == prev);"]
    for name, qualifier in qualified.items():
        lines += [f"  // {rel(name)} loads on every edge and is used only under {qualifier}: the gate must be open then",
                  f"  always_comb if (reset_off && u.{qualifier}) assert (en);"]
    lines.append("endmodule")
    wrapper = os.path.join(work, "gating_proof.sv")
    open(wrapper, "w").write("\n".join(lines) + "\n")
    log = os.path.join(work, "proof.log")
    script = "; ".join([
        slang_read([TRANSPARENT_CELLS] + files + args.models + [wrapper], "gating_proof", args.macros),
        "hierarchy -top gating_proof", "proc", "flatten", "memory_map", "opt_clean",
        "async2sync", "chformal -lower", "opt -fast",
        f"sat -tempinduct -prove-asserts -verify -set-init-zero -maxsteps {args.max_steps} -timeout {args.timeout}",
    ])
    status = yosys(script, log)
    text = open(log).read() if os.path.exists(log) else ""
    steps = re.findall(r"^\[induction step (\d+)\]", text, re.M)
    length = steps[-1] if steps else "?"
    timed_out = re.search(r"^(?!-- Running).*(timed? ?out|interrupted)", text, re.M | re.I)
    what = f"{n_held} registers held, {len(qualified)} words qualified"
    if status == 0 and re.search(r"^Induction step proven: SUCCESS", text, re.M) and not timed_out:
        return "PROVEN", f"induction closed at length {length}, {what}"
    if re.search(r"model found for base case: FAIL", text):
        depth = len(re.findall(r"^\[base case", text, re.M))
        return "FAILED", f"counterexample in base case {depth}, {what}, see {log}"
    if timed_out:
        return "UNDECIDED", f"solver time-out, see {log}"
    if re.search(r"Reached maximum number of time steps|induction.*FAIL", text, re.I):
        return "UNDECIDED", f"induction not closed within {args.max_steps} steps, see {log}"
    return "UNDECIDED", f"no proof (Yosys exit {status}), see {log}"


# ------------------------------------------------------------------------------------------------
# report

def command_report(args):
    data = json.load(open(args.gates))
    proofs = json.load(open(args.proofs)) if args.proofs and os.path.exists(args.proofs) else {}
    failures = []
    totals = {}
    for run in args.runs:
        log = os.path.join(args.logs, f"{run}.log")
        if not os.path.exists(log):
            failures.append(f"{run}: no log")
            print(f"gating: {run}: no log")
            continue
        text = open(log).read()
        verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
        verdict = verdicts[-1] if verdicts else "no verdict"
        found = {}
        for match in re.finditer(r"^GATING RESULT gate=(\S+) registers=(\d+) held=(\d+) qualified=(\d+) "
                                 r"cycles=(\d+) enable_low=(\d+) violations=(\d+) free_changes=(\d+)$", text, re.M):
            found[match.group(1)] = [int(x) for x in match.groups()[1:]]
        for line in re.findall(r"^GATING VIOLATION .*", text, re.M)[:3]:
            print(f"gating: {run}: {line}")
        if verdict != "PASS":
            failures.append(f"{run}: BENCH {verdict}")
        bad = []
        for entry in (g for g in data["gates"] if g["registers"]):
            if entry["gate"] not in found:
                failures.append(f"{run}: no report of {entry['gate']}")
                bad.append(f"{entry['gate']} unreported")
                continue
            values = found[entry["gate"]]
            if values[0] != entry["registers"]:
                failures.append(f"{run}: {entry['gate']} reports {values[0]} registers, the RTL has {entry['registers']}")
            total = totals.setdefault(entry["gate"], [0, 0, 0, values[1], values[2], 0])
            total[0] += values[3]
            total[1] += values[4]
            total[2] += values[5]
            total[5] += values[6]
            if values[5]:
                bad.append(f"{entry['gate']} {values[5]} violations")
        print(f"gating: {run}: BENCH {verdict}" + (f", {'; '.join(bad)}" if bad else ", no violation"))
    print("gating: per gate (registers held/qualified, cycles checked, cycles with enable low, violations, proof)")
    for entry in data["gates"]:
        if not entry["registers"]:
            print(f"gating:   {entry['gate']}: drives no registers ({entry['other_loads']} macro clock pins), not checked")
            continue
        total = totals.get(entry["gate"], [0, 0, 0, 0, 0, 0])
        proof = proofs.get(entry["gate"], {"verdict": "MISSING", "detail": "no proof run", "seconds": 0})
        print(f"gating:   {entry['gate']}: {entry['registers']} registers ({total[3]}/{total[4]}), "
              f"{total[0]} cycles, {total[1]} with enable low, {total[2]} violations"
              + (f" ({total[5]} cycles in which a qualified register changed while the gate was closed)" if total[4] else "")
              + "; "
              f"proof {proof['verdict']} ({proof['detail']}, {proof['seconds']} s)")
        if total[2]:
            failures.append(f"{entry['gate']}: {total[2]} violations in simulation")
        if proof["verdict"] != "PROVEN":
            failures.append(f"{entry['gate']}: proof {proof['verdict']}")
    if failures:
        for failure in failures:
            print(f"gating: {failure}")
        print("gating-check: FAIL")
        sys.exit(1)
    print("gating-check: PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)

    def common(p):
        p.add_argument("--rtl-root", default=".")
        p.add_argument("--files", nargs="+", required=True, help="RTL files as design.json names them")
        p.add_argument("--models", nargs="*", default=[], help="macro models, read as black boxes")
        p.add_argument("--macros", nargs="*", default=[], help="macro module names")
        p.add_argument("--top", default="pulse_correlator")

    p = sub.add_parser("extract")
    common(p)
    p.add_argument("--netlist", help="synthesized netlist to cross-check against")
    p.add_argument("--out", required=True)
    p.add_argument("--out-dir", required=True)
    p = sub.add_parser("monitor")
    p.add_argument("--gates", required=True)
    p.add_argument("--out", required=True)
    p = sub.add_parser("prove")
    common(p)
    p.add_argument("--gates", required=True)
    p.add_argument("--out-dir", required=True)
    p.add_argument("--max-steps", type=int, default=4)
    p.add_argument("--timeout", type=int, default=120)
    p.add_argument("--jobs", type=int, default=4)
    p = sub.add_parser("report")
    p.add_argument("--gates", required=True)
    p.add_argument("--logs", required=True)
    p.add_argument("--proofs")
    p.add_argument("--runs", nargs="+", required=True)
    args = parser.parse_args()
    {"extract": command_extract, "monitor": command_monitor, "prove": command_prove,
     "report": command_report}[args.command](args)


if __name__ == "__main__":
    main()
