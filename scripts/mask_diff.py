#!/usr/bin/env python3
"""Mask comparison of two releases"""

import argparse
import hashlib
import re
import sys
import time
from collections import Counter, defaultdict

import pya

# Layers that a metal-only change may redraw, with the pin and label datatypes of the kit's layer
# properties and of the flow's DEF map, which puts via pins on datatype 48
METAL_ECO = {
    (67, 44), (67, 48),
    (68, 20), (68, 16), (68, 5),
    (68, 44), (68, 48), (68, 58),
    (69, 20), (69, 16), (69, 5),
    (69, 44), (69, 48), (69, 58),
    (70, 20), (70, 16), (70, 5),
    (70, 44), (70, 48), (70, 58),
    (71, 20), (71, 16), (71, 5),
}
MET4 = (71, 20)
GDS_HEADER = b"\x00\x06\x00\x02"


class Unreadable(Exception):
    pass


def say(text):
    print(f"mask_diff: {text}", flush=True)


def read_names(path):
    if not path:
        return {}
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read the layer properties {path}: {error.strerror}")
    names = {(int(layer), int(datatype)): name
             for name, layer, datatype in re.findall(r"<name>(\S+) - (\d+)/(\d+)</name>", text)}
    if not names:
        raise Unreadable(f"no layer names in {path}")
    return names


def read_gds(path, top_name):
    try:
        with open(path, "rb") as stream:
            header = stream.read(4)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    if header != GDS_HEADER:
        raise Unreadable(f"{path} is not a GDS file")
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise Unreadable(f"cannot parse {path}: {str(error).splitlines()[0]}")
    tops = [cell.name for cell in layout.top_cells()]
    if top_name not in tops:
        raise Unreadable(f"{path} has no top cell {top_name} (top cells: {', '.join(tops) or 'none'})")
    if len(tops) > 1:
        raise Unreadable(f"{path} has top cells besides {top_name}: {', '.join(t for t in tops if t != top_name)}")
    top = layout.cell(top_name)
    if top.is_empty():
        raise Unreadable(f"{path}: top cell {top_name} is empty")
    return layout, top


def own_key(shape):
    if shape.is_text():
        return "T" + str(shape.text)
    if shape.polygon is None:
        raise Unreadable(f"shape of unexpected kind: {shape}")
    return str(shape.polygon)


def polygons(items):
    region = pya.Region()
    for item in items:
        if not item.startswith("WT"):
            region.insert(pya.Polygon.from_s(item[1:]))
    return region


def array_text(instance):
    if instance.is_regular_array():
        return f"{instance.a} {instance.na} {instance.b} {instance.nb}"
    return ""


class Mask:
    """One GDS reduced to its content on each layer

    Every cell below the top becomes a hash of its content on each layer, independent of cell
    names. The top level becomes, on each layer, a count of items: its own shapes and those of
    the router's via cells (VIA*) as flat polygons, and every other placed cell as its hash with
    its placement."""

    def __init__(self, path, top_name):
        started = time.time()
        self.layout, self.top = read_gds(path, top_name)
        layout = self.layout
        self.layers = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index

        # Hash the cells bottom up, with flat shape counts
        self.digest = defaultdict(dict)
        self.count = defaultdict(dict)
        self.cell_of = {}
        top_index = self.top.cell_index()
        for cell_index in layout.each_cell_bottom_up():
            if cell_index == top_index:
                continue
            cell = layout.cell(cell_index)
            children = [(inst.cell_index, inst.cplx_trans, array_text(inst), inst.size()) for inst in cell.each_inst()]
            for key, layer in self.layers.items():
                own = sorted(own_key(shape) for shape in cell.shapes(layer).each())
                placed = sorted(f"{self.digest[child][key]}|{trans}|{array}"
                                for child, trans, array, size in children if key in self.digest[child])
                if not own and not placed:
                    continue
                hasher = hashlib.blake2b(digest_size=16)
                hasher.update("\n".join(own).encode())
                hasher.update(b"\x00")
                hasher.update("\n".join(placed).encode())
                digest = hasher.hexdigest()
                self.digest[cell_index][key] = digest
                self.count[cell_index][key] = len(own) + sum(
                    size * self.count[child][key] for child, trans, array, size in children if key in self.count[child])
                self.cell_of[(key, digest)] = cell_index

        # Count the top's own shapes
        self.items = defaultdict(Counter)
        self.weight = {}
        for key, layer in self.layers.items():
            for shape in self.top.shapes(layer).each():
                self.items[key]["W" + own_key(shape)] += 1

        # Flatten the via cells, which a rerouted net adds and removes freely, and count every
        # other cell as one item
        self.placed = Counter()
        via_shapes = {}
        for inst in self.top.each_inst():
            cell = inst.cell
            if cell.name.startswith("VIA"):
                if inst.cell_index not in via_shapes:
                    via_shapes[inst.cell_index] = [(key, self.flat_shapes(cell, layer)) for key, layer in self.layers.items()]
                for trans in inst.cell_inst.each_cplx_trans():
                    for key, shapes in via_shapes[inst.cell_index]:
                        for prefix, shape in shapes:
                            self.items[key][prefix + str(shape.transformed(trans))] += 1
                continue
            trans = str(inst.cplx_trans)
            array = array_text(inst)
            self.placed[(cell.name, trans, array)] += 1
            for key, digest in self.digest[inst.cell_index].items():
                item = f"I{digest}|{trans}|{array}"
                self.items[key][item] += 1
                self.weight[(key, item)] = inst.size() * self.count[inst.cell_index][key]
        self.items = {key: items for key, items in self.items.items() if items}
        self.seconds = time.time() - started

    @staticmethod
    def flat_shapes(cell, layer):
        shapes = []
        for iterator in cell.begin_shapes_rec(layer).each():
            shape = iterator.shape()
            if shape.is_text():
                shapes.append(("WT", shape.text.transformed(iterator.trans())))
            elif shape.polygon is None:
                raise Unreadable(f"shape of unexpected kind in {cell.name}: {shape}")
            else:
                shapes.append(("W", shape.polygon.transformed(iterator.trans())))
        return shapes

    def size(self, key, item):
        return self.weight.get((key, item), 1)

    def shapes(self, key, items=None):
        items = self.items.get(key, Counter()) if items is None else items
        return sum(self.size(key, item) * number for item, number in items.items())

    def expand(self, key, items):
        """Flat shapes of some of a layer's items"""
        shapes = Counter()
        for item, number in items.items():
            if item.startswith("W"):
                shapes[item] += number
                continue
            digest, trans, array = item[1:].split("|")
            cell = self.layout.cell(self.cell_of[(key, digest)])
            trans = pya.ICplxTrans.from_s(trans)
            placements = [trans]
            if array:
                a, na, b, nb = array.split()
                a, b = pya.Vector.from_s(a), pya.Vector.from_s(b)
                placements = [pya.ICplxTrans(1.0, 0.0, False, a * i + b * j) * trans
                              for i in range(int(na)) for j in range(int(nb))]
            for placement in placements:
                for prefix, shape in self.flat_shapes(cell, self.layers[key]):
                    shapes[prefix + str(shape.transformed(placement))] += number
        return shapes

    def within(self, key, area):
        """Flat polygons of the whole layer that overlap an area"""
        if key not in self.layers or area.is_empty():
            return pya.Region()
        return pya.Region(pya.RecursiveShapeIterator(self.layout, self.top, self.layers[key], area, True))

    def power_met4(self, strap_width):
        """The power grid on met4, taken as the merged top-level met4, via cells included, in the
        shapes that hold a part at least one strap wide, so that pads and vias on a strap count
        with it and a wire that touches a strap changes it"""
        merged = polygons(item for item in self.items.get(MET4, Counter()) if item.startswith("W")).merged()
        cores = merged.sized(-(strap_width // 2 - 1))
        return merged.interacting(cores)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="GDS of the frozen release")
    parser.add_argument("changed", help="GDS of the metal-only change")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-properties", help="the kit's KLayout layer properties, for layer names")
    parser.add_argument("--strap-width", type=float, default=1.6, help="met4 power strap width in um")
    args = parser.parse_args()

    # Read both files
    try:
        names = read_names(args.layer_properties)
        masks = []
        for role, path in (("start", args.start), ("changed", args.changed)):
            say(f"reading {role} {path}")
            mask = Mask(path, args.top)
            say(f"{role}: {mask.layout.cells()} cells, {sum(mask.placed.values())} placed in {args.top}, "
                f"{len(mask.items)} layers, {sum(mask.shapes(key) for key in mask.items)} shapes flat "
                f"({mask.seconds:.1f} s)")
            masks.append(mask)
    except Unreadable as error:
        say(f"{error}: FAIL")
        return 1
    start, changed = masks
    if abs(start.layout.dbu - changed.layout.dbu) > 1e-9:
        say(f"database units differ, {start.layout.dbu} and {changed.layout.dbu} um: FAIL")
        return 1

    def name(key):
        return f"{names.get(key, 'unnamed')} {key[0]}/{key[1]}"

    # Compare each layer's items, then the flat geometry of both files where the differing items lie
    # Added or removed items can leave the mask as it was, for example a via's li1 pad inside
    # a cell's li1 pin, so only a difference in the whole layer's flat geometry counts.
    changed_masks = []
    covered = []
    for key in sorted(set(start.items) | set(changed.items)):
        before = start.items.get(key, Counter())
        after = changed.items.get(key, Counter())
        if before == after:
            continue
        removed = start.expand(key, before - after)
        added = changed.expand(key, after - before)
        removed, added = removed - added, added - removed
        if not removed and not added:
            continue
        counts = (key, sum(removed.values()), sum(added.values()))
        area = polygons(removed) ^ polygons(added)
        geometry = (start.within(key, area) ^ changed.within(key, area)) & area
        if geometry.is_empty() and not any(item.startswith("WT") for item in list(removed) + list(added)):
            covered.append(counts)
        else:
            changed_masks.append(counts)

    # List the changed masks
    say(f"{'mask':<24} {'before':>10} {'after':>10} {'removed':>9} {'added':>9}  rule")
    failing = []
    for key, removed, added in changed_masks:
        if key not in METAL_ECO:
            failing.append(name(key))
        rule = "metal ECO" if key in METAL_ECO else "frozen"
        say(f"{name(key):<24} {start.shapes(key):>10} {changed.shapes(key):>10} {removed:>9} {added:>9}  {rule}")
    if not changed_masks:
        say("no mask differs")
    for key, removed, added in covered:
        say(f"{name(key)}: {removed} shapes removed and {added} added with the same flat geometry, mask unchanged")

    # List the placed cells that differ, where base-layer changes come from
    gone = start.placed - changed.placed
    new = changed.placed - start.placed
    say(f"placed cells: {sum(gone.values())} only in the start, {sum(new.values())} only in the changed")
    for label, cells in (("only in the start", gone), ("only in the changed", new)):
        for (cell, trans, array), number in sorted(cells.items())[:5]:
            say(f"  {label}: {cell} at {trans}")

    # Compare the power grid's met4, which stays frozen while signals change on met4
    strap_width = round(args.strap_width / start.layout.dbu)
    grid_before = start.power_met4(strap_width)
    grid_after = changed.power_met4(strap_width)
    difference = grid_before ^ grid_after
    um2 = start.layout.dbu ** 2
    say(f"power grid met4, shapes with a part {args.strap_width} um wide or more: {grid_before.count()} of "
        f"{grid_before.area() * um2:.1f} um2 before, {grid_after.count()} of {grid_after.area() * um2:.1f} um2 after")
    if not difference.is_empty():
        failing.append("power grid met4")
        box = difference.bbox().to_dtype(start.layout.dbu)
        say(f"power grid met4 differs over {difference.area() * um2:.3f} um2 within {box} um")

    # Give the list for the fab and the verdict
    say("changed masks: " + (", ".join(name(key) for key, removed, added in changed_masks) or "none"))
    if failing:
        say(f"frozen masks changed: {', '.join(failing)}: FAIL")
        return 1
    say(f"{len(changed_masks)} masks changed, all of them mcon to met4 signal layers: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
