#!/usr/bin/env python3
"""Clock inversion check."""

import argparse
import itertools
import re
import sys
import time
import traceback
from collections import Counter, defaultdict, deque

KINDS = ["register", "latch", "macro", "clock gate"]
STORAGE_GROUPS = {"ff": "register", "ff_bank": "register", "memory": "macro",
                  "latch": "latch", "latch_bank": "latch", "statetable": "latch"}
PIN_GROUPS = ("pin", "bus", "bundle")
PIN_ATTRIBUTES = {"direction", "function", "state_function", "three_state", "clock",
                  "clock_gate_clock_pin", "clock_gate_out_pin"}

# Possessive repeats keep a failed match from backtracking through long tables.
LIBERTY_STATEMENT = re.compile(r"""\s*(?:
    (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<group>[A-Za-z_][\w.]*)\s*\((?P<args>(?:"[^"\\]*(?:\\.[^"\\]*)*"|[^"(){};]+)*+)\)\s*\{
  | (?P<close>\})
  | (?P<name>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"[^"\\]*(?:\\.[^"\\]*)*"|[^;"{}\n]*?)\s*(?:;|(?=\n))
  | (?P<complex>[A-Za-z_][\w.]*)\s*\((?:"[^"\\]*(?:\\.[^"\\]*)*"|[^"(){};]+)*+\)\s*;?
  | (?P<continuation>\\\n)
  )""", re.S | re.X)

NETLIST_TOKEN = re.compile(
    r"\s*(//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#]|\S)",
    re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*")
NET_DECLARATIONS = {"wire", "tri", "wand", "wor", "supply0", "supply1"}
PORT_DECLARATIONS = {"input", "output", "inout"}

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()])")

FINDINGS = {
    "port": ("clock port missing", "clock ports missing"),
    "cell": ("cell not classified on a clock net", "cells not classified on a clock net"),
    "nets": ("net reached from two ports", "nets reached from two ports"),
    "parity": ("net reached at both parities", "nets reached at both parities"),
    "pins": ("clock pin reached from two ports", "clock pins reached from two ports"),
    "odd": ("clock pin at an odd count", "clock pins at an odd count"),
    "unreached": ("clock pin reached from no clock port", "clock pins reached from no clock port"),
}


class InputError(Exception):
    pass


def log(message):
    print(f"clock_inversions: {message}", flush=True)


def counted(number, forms):
    return f"{number} {forms[0] if number == 1 else forms[1]}"


def display(name):
    if name.startswith("\\"):
        return name[1:].replace(" ", "")
    return name


def read_text(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# Liberty

def unquote(value):
    value = value.strip()
    if len(value) >= 2 and value[0] == value[-1] == '"':
        return value[1:-1]
    return value


def read_liberty(path, cells):
    """Add the pins, storage and clock gating of every cell; a cell read before keeps its first definition."""
    text = read_text(path)
    stack = []
    cell = None
    records = []
    found = 0
    position = 0
    for match in LIBERTY_STATEMENT.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        depth = len(stack)

        # Open a group
        if kind == "args":
            group = match.group("group")
            names = [unquote(name) for name in match.group("args").split(",") if name.strip()]
            stack.append(group)
            if group == "cell" and depth == 1 and names:
                cell = {"name": names[0], "pins": {}, "kind": None, "gating": None, "library": path}
            elif cell and depth == 2 and group in PIN_GROUPS:
                records = [cell["pins"].setdefault(name, {"bus": group != "pin"}) for name in names]
            elif cell and depth == 2 and group in STORAGE_GROUPS and cell["kind"] not in ("register", "macro"):
                cell["kind"] = STORAGE_GROUPS[group]

        # Close a group
        elif kind == "close":
            if not stack:
                break
            group = stack.pop()
            if group == "cell" and depth == 2 and cell:
                cells.setdefault(cell["name"], cell)
                found += 1
                cell = None
            elif depth == 3 and group in PIN_GROUPS:
                records = []

        # Keep the attributes of cells and pins
        elif kind == "value" and cell:
            name = match.group("name")
            if depth == 2 and name == "clock_gating_integrated_cell":
                cell["gating"] = unquote(match.group("value"))
            elif name in PIN_ATTRIBUTES and (depth == 3 or (depth == 4 and stack[3] == "pin")) \
                    and stack[2] in PIN_GROUPS:
                for record in records:
                    record.setdefault(name, unquote(match.group("value")))

    rest = len(text) - len(text[position:].lstrip())
    if stack or rest < len(text):
        line = text.count("\n", 0, rest) + 1
        raise InputError(f"{path}: cannot parse line {line}" if rest < len(text) else f"{path}: ends inside a group")
    if not found:
        raise InputError(f"{path}: no cell found")
    return found


def is_true(record, name):
    return record.get(name, "false").lower() == "true"


def is_clock_pin(cell, record):
    return is_true(record, "clock") or bool(cell["gating"]) and is_true(record, "clock_gate_clock_pin")


# Liberty functions

def parse_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = both()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, both())
        return node

    # Operands side by side are ANDed
    def both():
        node = exclusive()
        while peek() is not None and peek() not in ("|", "+", ")"):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = negation()
        while peek() == "^":
            take()
            node = ("xor", node, negation())
        return node

    def negation():
        if peek() == "!":
            take()
            return ("not", negation())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            node = either()
            if peek() != ")":
                raise ValueError(text)
            take()
            return node
        if token in ("0", "1"):
            return ("const", token == "1")
        if token and SIMPLE_NAME.match(token):
            return ("var", token)
        raise ValueError(text)

    tree = either()
    if position != len(tokens):
        raise ValueError(text)
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(node) for node in tree[1:]))


def evaluate(tree, values):
    operator = tree[0]
    if operator == "var":
        return values[tree[1]]
    if operator == "const":
        return tree[1]
    if operator == "not":
        return not evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if operator == "and":
        return left and right
    if operator == "or":
        return left or right
    return left != right


def sense(tree, pin):
    """0 where the output follows the pin, 1 where it is inverted, None where it ignores it, else 'other'."""
    names = variables(tree)
    if pin not in names:
        return None
    others = sorted(names - {pin})
    rises = falls = False
    for setting in itertools.product((False, True), repeat=len(others)):
        values = dict(zip(others, setting))
        low = evaluate(tree, {**values, pin: False})
        high = evaluate(tree, {**values, pin: True})
        rises |= high and not low
        falls |= low and not high
    if rises and falls:
        return "other"
    if not rises and not falls:
        return None
    return 0 if rises else 1


# Netlist

class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.buses = {}
        self.instances = []
        self.assigns = []
        self.empty = 0


def net_key(token):
    """Name of a net; an escaped name keeps its escape unless it is a plain identifier."""
    if token.startswith("\\"):
        body = token[1:]
        return body if SIMPLE_NAME.fullmatch(body) else token + " "
    return token


def read_netlist(path):
    """Ports, buses, instances with their connected bits, and assigned bits of a one-module netlist."""
    text = read_text(path)
    tokens = [token for token in NETLIST_TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    count = len(tokens)
    netlist = Netlist()
    position = 0

    def fail(message):
        line = "?"
        seen = 0
        for match in NETLIST_TOKEN.finditer(text):
            if match.group(1).startswith(("//", "/*")):
                continue
            if seen == position:
                line = text.count("\n", 0, match.start(1)) + 1
                break
            seen += 1
        raise InputError(f"{path}: {message} at line {line}")

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            fail(f"expected '{token}', found '{tokens[position]}'")
        position += 1

    def number():
        nonlocal position
        if not tokens[position].isdigit():
            fail(f"expected a number, found '{tokens[position]}'")
        position += 1
        return int(tokens[position - 1])

    def name():
        nonlocal position
        token = tokens[position]
        if not (token.startswith("\\") or SIMPLE_NAME.fullmatch(token)):
            fail(f"expected a name, found '{token}'")
        position += 1
        return token

    def select():
        expect("[")
        first = last = number()
        if tokens[position] == ":":
            expect(":")
            last = number()
        expect("]")
        return first, last

    def bits_of(key, first, last):
        step = -1 if first > last else 1
        return [f"{key}[{index}]" for index in range(first, last + step, step)]

    # Bits of an expression, most significant first, with None for a constant bit
    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            if tokens[position].isdigit() and tokens[position + 1] == "{":
                repeat = number()
                inner = expression()
                expect("}")
                return inner * repeat
            bits = expression()
            while tokens[position] == ",":
                position += 1
                bits += expression()
            expect("}")
            return bits
        if token[0].isdigit() or token[0] == "'":
            position += 1
            width = token.split("'")[0] if "'" in token else ""
            return [None] * (int(width) if width else 1)
        key = net_key(name())
        if tokens[position] == "[":
            return bits_of(key, *select())
        if key in netlist.buses:
            return bits_of(key, *netlist.buses[key])
        return [key]

    def declaration(kind):
        nonlocal position
        position += 1
        bounds = select() if tokens[position] == "[" else None
        while True:
            key = net_key(name())
            if bounds:
                netlist.buses[key] = bounds
            if kind in PORT_DECLARATIONS:
                netlist.ports[key] = kind
            if tokens[position] == ";":
                position += 1
                return
            expect(",")

    def assignment():
        nonlocal position
        position += 1
        while True:
            left = expression()
            expect("=")
            right = expression()
            if len(left) != len(right):
                fail("assign of unequal widths")
            netlist.assigns.extend(zip(left, right))
            if tokens[position] == ";":
                position += 1
                return
            expect(",")

    def instance():
        nonlocal position
        master = name()
        if tokens[position] == "#":
            fail(f"parameters on an instance of {master}")
        instance_name = display(net_key(name()))
        expect("(")
        connections = {}
        while tokens[position] != ")":
            if tokens[position] != ".":
                fail(f"connection by position on {instance_name}")
            position += 1
            pin = name()
            expect("(")
            connections[pin] = [] if tokens[position] == ")" else expression()
            expect(")")
            if tokens[position] != ")":
                expect(",")
        expect(")")
        expect(";")
        if not connections:
            netlist.empty += 1
        netlist.instances.append((instance_name, master, connections or None))

    def module():
        nonlocal position
        expect("module")
        netlist.module = display(net_key(name()))
        if tokens[position] == "(":
            position += 1
            while tokens[position] != ")":
                if tokens[position] in PORT_DECLARATIONS:
                    fail("ports declared in the module header")
                name()
                if tokens[position] != ")":
                    expect(",")
            position += 1
        expect(";")
        while tokens[position] != "endmodule":
            token = tokens[position]
            if token in PORT_DECLARATIONS or token in NET_DECLARATIONS:
                declaration(token)
            elif token == "assign":
                assignment()
            elif token.startswith("\\") or SIMPLE_NAME.fullmatch(token):
                instance()
            else:
                fail(f"unexpected '{token}'")
        position += 1

    # Read exactly one module
    try:
        module()
        if position < count:
            fail("more than one module")
    except IndexError:
        position = max(count - 1, 0)
        fail("unexpected end of file")
    return netlist


# Walk

def classify(cell, pin, output, cache):
    """Inversions from an input to an output of a cell, None where the output ignores the input."""
    key = (cell["name"], pin, output)
    if key in cache:
        return cache[key]
    record = cell["pins"][output]
    text = record.get("function") or record.get("state_function")
    if cell["gating"] and is_true(record, "clock_gate_out_pin"):
        text = record.get("state_function") or record.get("function")
    if "three_state" in record:
        result = "other"
    elif not text:
        result = None
    else:
        try:
            tree = parse_function(text)
        except ValueError:
            raise InputError(f"cannot parse the function '{text}' of {cell['name']}/{output}")
        result = sense(tree, pin)
        if result in (0, 1) and variables(tree) != {pin} and not cell["gating"]:
            result = "other"
    cache[key] = result
    return result


def constant_driver(net, drivers, netlist, cells):
    """The tie that holds a net, or None where the net is not constant."""
    if net is None:
        return "a literal"
    if net not in drivers:
        return None
    index, pin = drivers[net]
    instance, master, _ = netlist.instances[index]
    text = cells[master]["pins"][pin].get("function", "")
    try:
        if text and not variables(parse_function(text)):
            return f"{instance}/{pin} ({master})"
    except ValueError:
        pass
    return None


def way(seen, net):
    names = []
    while net is not None:
        _, instance, source = seen[net]
        names.append(instance or display(net))
        net = source
    return list(reversed(names))


def check(args):
    started = time.monotonic()

    # Read the Liberty files and the netlist
    cells = {}
    for path in args.liberty:
        found = read_liberty(path, cells)
        clock_pins = sum(is_clock_pin(cell, pin) for cell in cells.values() if cell["library"] == path
                         for pin in cell["pins"].values())
        log(f"read {path}: {found} cells, {clock_pins} clock pins")
    netlist = read_netlist(args.netlist)
    log(f"read {args.netlist}: module {netlist.module}, {len(netlist.instances)} instances, "
        f"{len(netlist.instances) - netlist.empty} of them connected, {len(netlist.ports)} ports, "
        f"{len(netlist.assigns)} assigned bits")

    # Match every master and pin to the Liberty files
    mismatches = []
    unknown = Counter()
    loads = defaultdict(list)
    drivers = {}
    for index, (instance, master, connections) in enumerate(netlist.instances):
        if connections is None:
            continue
        cell = cells.get(master)
        if cell is None:
            unknown[master] += 1
            continue
        for pin, bits in connections.items():
            record = cell["pins"].get(pin)
            if record is None:
                mismatches.append(f"{instance} ({master}) has no pin {pin} in the Liberty files")
                continue
            if len(bits) > 1 and not record["bus"]:
                mismatches.append(f"{instance}/{pin} ({master}) is one bit wide, but {len(bits)} bits are connected")
                continue
            direction = record.get("direction")
            for offset, bit in enumerate(bits):
                if bit is None:
                    continue
                if direction in ("input", "inout"):
                    loads[bit].append((index, pin, len(bits) - 1 - offset if record["bus"] else None))
                if direction in ("output", "inout"):
                    drivers[bit] = (index, pin)
    for master, number in sorted(unknown.items()):
        mismatches.append(f"{number} connected instances of {master}, which no Liberty file defines")
    for mismatch in mismatches:
        log(mismatch)
    if mismatches:
        log(f"{len(mismatches)} mismatches between the netlist and the Liberty files: FAIL")
        return 1
    aliases = defaultdict(list)
    for left, right in netlist.assigns:
        if left is not None and right is not None:
            aliases[right].append(left)
    log(f"{len(loads)} nets with loads, {len(drivers)} with drivers")

    # Walk forward from each clock port
    findings = Counter()
    reached = {}
    owners = {}
    sinks = defaultdict(list)
    cache = {}
    for port in args.clocks:
        if netlist.ports.get(port) != "input":
            log(f"{port} is not an input port of {netlist.module}")
            findings["port"] += 1
            continue
        seen = reached[port] = {port: (0, None, None)}
        owners.setdefault(port, port)
        queue = deque([port])
        walked = Counter()
        while queue:
            net = queue.popleft()
            count = seen[net][0]
            targets = [(alias, count, None) for alias in aliases.get(net, [])]
            for index, pin, bit in loads.get(net, []):
                instance, master, connections = netlist.instances[index]
                cell = cells[master]
                record = cell["pins"][pin]
                if is_clock_pin(cell, record):
                    sinks[(index, pin)].append((port, count, net))
                    walked["clock pins"] += 1
                    if not (cell["gating"] and is_true(record, "clock_gate_clock_pin")):
                        continue
                outputs = [name for name, other in cell["pins"].items()
                           if other.get("direction") in ("output", "inout")]
                if not outputs:
                    walked["passive loads"] += 1
                    continue
                senses = {output: classify(cell, pin, output, cache) for output in outputs}
                if "other" in senses.values() or all(value is None for value in senses.values()):
                    label = f"{instance}/{pin}" if bit is None else f"{instance}/{pin}[{bit}]"
                    log(f"{port}: {label} ({master}) on net {display(net)} is neither a buffer, "
                        f"an inverter, a clock gate nor a clock pin")
                    findings["cell"] += 1
                    continue
                for output, value in senses.items():
                    if value is None:
                        continue
                    walked["clock gates" if cell["gating"] else ("inverters" if value else "buffers")] += 1
                    for target in connections.get(output, []):
                        if target is not None:
                            targets.append((target, count + value, instance))
            for target, target_count, instance in targets:
                if target in seen:
                    if (seen[target][0] - target_count) % 2:
                        log(f"{port}: net {display(target)} is reached at both an even and an odd count")
                        findings["parity"] += 1
                    continue
                seen[target] = (target_count, instance, net)
                queue.append(target)
                owner = owners.setdefault(target, port)
                if owner != port:
                    log(f"net {display(target)} is reached from both {owner} and {port}")
                    findings["nets"] += 1
        log(f"{port}: walked {len(seen)} nets, {walked['buffers']} buffers, {walked['inverters']} inverters, "
            f"{walked['clock gates']} clock gates, {walked['passive loads']} passive loads, "
            f"{walked['clock pins']} clock pins")

    # Judge every clock pin that was reached
    table = Counter()
    odd = []
    for (index, pin), visits in sorted(sinks.items()):
        instance, master, _ = netlist.instances[index]
        ports = sorted({port for port, _, _ in visits})
        if len(ports) > 1:
            log(f"{instance}/{pin} ({master}) is reached from {' and '.join(ports)}")
            findings["pins"] += 1
        kind = "clock gate" if cells[master]["gating"] else cells[master]["kind"] or "macro"
        for port, count, net in visits:
            table[(port, kind, count % 2)] += 1
            if count % 2:
                odd.append((port, count, f"{instance}/{pin}", master, net))
    for port in args.clocks:
        spread = Counter(count for visits in sinks.values() for source, count, _ in visits if source == port)
        if spread:
            log(f"{port}: " + ", ".join(f"{spread[count]} pins at {count} inversions" for count in sorted(spread)))

    # Name the pins at an odd count, then the way to each of their nets
    for port, count, label, master, net in odd:
        log(f"{port}: {count} inversions at {label} ({master}) on net {display(net)}")
    shown = set()
    for port, count, label, master, net in odd:
        if net not in shown:
            shown.add(net)
            log(f"{port}: way to {display(net)}: {' > '.join(way(reached[port], net))}")
    findings["odd"] = len(odd)

    # List clock pins that no port reaches
    # A pin held by a tie cell or a literal is listed but passes, because the RTL ties clk1 of the
    # unused read port of each 2 kB macro low.
    tied = 0
    for index, (instance, master, connections) in enumerate(netlist.instances):
        cell = cells.get(master)
        if cell is None:
            continue
        for pin, record in cell["pins"].items():
            if not is_clock_pin(cell, record) or (index, pin) in sinks:
                continue
            bits = (connections or {}).get(pin) or []
            tie = constant_driver(bits[0], drivers, netlist, cells) if len(bits) == 1 else None
            if tie:
                log(f"tied clock pin {instance}/{pin} ({master}), held by {tie}")
                tied += 1
            else:
                where = f"on net {display(bits[0])}" if bits and bits[0] is not None else "unconnected"
                log(f"unreached clock pin {instance}/{pin} ({master}), {where}")
                findings["unreached"] += 1
    log(f"{tied} clock {'pin' if tied == 1 else 'pins'} tied to a constant")

    # Print the table and the verdict
    log(f"{'port':<6} {'kind':<11} {'even':>7} {'odd':>7}")
    for port in args.clocks:
        for kind in KINDS:
            log(f"{port:<6} {kind:<11} {table[(port, kind, 0)]:>7} {table[(port, kind, 1)]:>7}")
    log(f"checked in {time.monotonic() - started:.1f} s")
    failed = [counted(findings[finding], forms) for finding, forms in FINDINGS.items() if findings[finding]]
    if failed:
        log(f"{', '.join(failed)}: FAIL")
        return 1
    log(f"{sum(table.values())} clock pins, each at an even count from its port: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Count the inversions from each clock port to every clock pin.")
    parser.add_argument("--netlist", required=True, help="flat gate-level Verilog netlist")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files of every master")
    parser.add_argument("--clocks", nargs="+", default=["clk", "pclk"], help="clock ports (default: clk pclk)")
    args = parser.parse_args()

    # Report a crash as a failure
    try:
        return check(args)
    except InputError as error:
        log(f"{error}: FAIL")
        return 1
    except Exception:
        traceback.print_exc()
        log("the check stopped on an error: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
