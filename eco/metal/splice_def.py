#!/usr/bin/env python3
"""Metal-only ECO: splice the changed nets' wiring into the changed design's DEF"""

import argparse
import sys


def fail(text):
    print(f"splice_def: {text}: FAIL", flush=True)
    sys.exit(1)


# Split a DEF into the text before its NETS section, the nets by name in order, and the text after
def read_nets(path):
    try:
        with open(path) as stream:
            lines = stream.readlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    starts = [number for number, line in enumerate(lines) if line.startswith("NETS ")]
    ends = [number for number, line in enumerate(lines) if line.startswith("END NETS")]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        fail(f"{path} has no single NETS section")
    nets = {}
    order = []
    entry = None
    for line in lines[starts[0] + 1:ends[0]]:
        if entry is None:
            words = line.split()
            if len(words) < 2 or words[0] != "-":
                fail(f"{path}: a net entry starts with '{line.strip()[:60]}'")
            entry = [line]
            name = words[1]
        else:
            entry.append(line)
        if line.rstrip().endswith(";"):
            if name in nets:
                fail(f"{path} holds net {name} twice")
            nets[name] = entry
            order.append(name)
            entry = None
    if entry is not None:
        fail(f"{path}: net {name} has no end")
    return lines[:starts[0] + 1], nets, order, lines[ends[0]:]


# The connections of an entry, which both files must give alike
def pins(entry):
    text = " ".join(line.strip() for line in entry)
    head = text.split(" + ")[0]
    return sorted(head.replace("(", " ( ").replace(")", " ) ").split())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changed", required=True, help="DEF of the changed netlist, unrouted where changed")
    parser.add_argument("--routed", required=True, help="DEF of the scratch route")
    parser.add_argument("--nets", required=True, help="list of the changed nets")
    parser.add_argument("--start", required=True, help="DEF of release 2.1, whose other nets must stay as they are")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.nets) as stream:
            changed_nets = [line.strip() for line in stream if line.strip()]
    except OSError as error:
        fail(f"cannot read {args.nets}: {error}")
    if not changed_nets:
        fail(f"{args.nets} lists no net")

    head, nets, order, tail = read_nets(args.changed)
    _, routed, _, _ = read_nets(args.routed)
    _, start, _, _ = read_nets(args.start)
    print(f"splice_def: {len(nets)} nets in {args.changed}, {len(changed_nets)} changed", flush=True)

    # Every net that the change left alone keeps release 2.1's entry, wires and all
    if set(start) - set(nets):
        fail(f"{len(set(start) - set(nets))} nets of {args.start} are missing, {sorted(set(start) - set(nets))[:3]} first")
    for name in order:
        if name in changed_nets:
            continue
        if name not in start:
            fail(f"net {name} is not in {args.start} and not changed")
        if nets[name] != start[name]:
            fail(f"net {name} differs from {args.start} but is not changed")
    print(f"splice_def: {len(order) - len(changed_nets)} other nets as in {args.start}", flush=True)

    # Take each changed net's entry from the route, once its pins agree
    for name in changed_nets:
        if name not in nets or name not in routed:
            fail(f"net {name} is missing from {args.changed if name not in nets else args.routed}")
        if pins(nets[name]) != pins(routed[name]):
            fail(f"net {name} joins other pins in the route")
        if any("ROUTED" in line for line in nets[name]):
            fail(f"net {name} still has wires in {args.changed}")
        nets[name] = routed[name]
        wired = any("ROUTED" in line for line in routed[name])
        print(f"splice_def: {name}: {'routed' if wired else 'no wire (one pin)'}", flush=True)

    with open(args.out, "w") as stream:
        stream.writelines(head)
        for name in order:
            stream.writelines(nets[name])
        stream.writelines(tail)
    print(f"splice_def: wrote {args.out}: PASS", flush=True)


if __name__ == "__main__":
    main()
