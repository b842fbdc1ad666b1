#!/usr/bin/env python3
"""Layout pairs for the mask comparison"""

import argparse
import os

import pya

TOP = "mask_case"

NWELL = (64, 20)
DIFF = (65, 20)
TAP = (65, 44)
POLY = (66, 20)
LICON = (66, 44)
LI1 = (67, 20)
LI1_LABEL = (67, 5)
MCON = (67, 44)
MET1 = (68, 20)
VIA = (68, 44)
MET2 = (69, 20)
VIA2 = (69, 44)
MET3 = (70, 20)
MET3_PIN = (70, 16)
MET3_LABEL = (70, 5)
VIA3 = (70, 44)
MET4 = (71, 20)
VIA4 = (71, 44)
MET5 = (72, 20)
NSDM = (93, 44)
PSDM = (94, 20)
BOUNDARY = (235, 4)


def box(cell, layer, left, bottom, right, top):
    cell.shapes(cell.layout().layer(*layer)).insert(pya.DBox(left, bottom, right, top))


def wire(cell, layer, width, *points):
    cell.shapes(cell.layout().layer(*layer)).insert(pya.DPath([pya.DPoint(x, y) for x, y in points], width))


def place(top, cell, x, y, mirror=False):
    top.insert(pya.DCellInstArray(cell.cell_index(), pya.DTrans(0, mirror, x, y)))


def gate(layout, name, diff_width):
    """A cell of one gate, 2.72 um high, with supply rails and an input pin on li1"""
    cell = layout.create_cell(name)
    box(cell, NWELL, -0.19, 1.305, 1.57, 2.91)
    box(cell, PSDM, 0.0, 1.42, 1.38, 2.72)
    box(cell, NSDM, 0.0, 0.0, 1.38, 1.015)
    box(cell, DIFF, 0.135, 0.235, 0.135 + diff_width, 0.885)
    box(cell, DIFF, 0.135, 1.485, 1.245, 2.485)
    box(cell, POLY, 0.52, 0.105, 0.67, 2.615)
    for x in (0.22, 1.0):
        box(cell, LICON, x, 0.4, x + 0.17, 0.57)
        box(cell, LICON, x, 1.9, x + 0.17, 2.07)
    box(cell, LI1, 0.085, 0.995, 0.445, 1.625)
    cell.shapes(layout.layer(*LI1_LABEL)).insert(pya.DText("A", 0.26, 1.31))
    box(cell, LI1, 0.0, -0.085, 1.38, 0.085)
    box(cell, LI1, 0.0, 2.635, 1.38, 2.805)
    for x in (0.145, 0.605, 1.065):
        box(cell, MCON, x, -0.085, x + 0.17, 0.085)
        box(cell, MCON, x, 2.635, x + 0.17, 2.805)
    box(cell, MET1, 0.0, -0.24, 1.38, 0.24)
    box(cell, MET1, 0.0, 2.48, 1.38, 2.96)
    return cell


def tap(layout):
    cell = layout.create_cell("case_tap")
    box(cell, NWELL, -0.19, 1.305, 0.65, 2.91)
    box(cell, TAP, 0.145, 0.32, 0.315, 0.845)
    box(cell, TAP, 0.145, 1.875, 0.315, 2.395)
    box(cell, LICON, 0.145, 0.5, 0.315, 0.67)
    box(cell, LICON, 0.145, 2.05, 0.315, 2.22)
    box(cell, LI1, 0.085, -0.085, 0.375, 2.805)
    box(cell, MET1, 0.0, -0.24, 0.46, 0.24)
    box(cell, MET1, 0.0, 2.48, 0.46, 2.96)
    return cell


def via(layout, name, lower, cut, upper, lower_half, cut_half, upper_half):
    """A router's via cell, square pads centred on the origin"""
    cell = layout.create_cell(name)
    for layer, half in ((lower, lower_half), (cut, cut_half), (upper, upper_half)):
        box(cell, layer, -half[0], -half[1], half[0], half[1])
    return cell


def build(variant):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    inverter = gate(layout, "case_inv", 1.11)
    spare = gate(layout, "case_spare", 1.11 + (0.05 if variant == "base" else 0.0))
    filler = tap(layout)
    l1m1 = via(layout, "VIA_L1M1_PR", LI1, MCON, MET1, (0.085, 0.085), (0.085, 0.085), (0.145, 0.115))
    m1m2 = via(layout, "VIA_M1M2_PR", MET1, VIA, MET2, (0.16, 0.13), (0.075, 0.075), (0.15, 0.15))
    m2m3 = via(layout, "VIA_M2M3_PR", MET2, VIA2, MET3, (0.15, 0.185), (0.1, 0.1), (0.19, 0.165))
    m3m4 = via(layout, "VIA_M3M4_PR", MET3, VIA3, MET4, (0.19, 0.16), (0.1, 0.1), (0.165, 0.165))
    m4m5 = via(layout, "VIA_via4_1600", MET4, VIA4, MET5, (0.8, 0.8), (0.4, 0.4), (0.8, 0.8))

    # Place one row of cells, the spare last
    box(top, BOUNDARY, 0.0, 0.0, 40.0, 20.0)
    place(top, filler, 2.0, 5.44)
    for x in (2.46, 3.84, 5.22):
        place(top, inverter, x, 5.44)
    place(top, filler, 6.6, 5.44)
    place(top, spare, 7.06, 5.44)
    place(top, inverter, 2.46, 10.88, mirror=True)

    # Route signals from the inverters' pins up to met3 and back
    for x in (2.725, 4.105):
        place(top, l1m1, x, 6.75)
        place(top, m1m2, x, 6.75)
    wire(top, MET2, 0.14, (2.725, 6.75), (2.725, 9.0), (4.105, 9.0), (4.105, 6.75))
    place(top, m2m3, 2.725, 9.0)
    wire(top, MET3, 0.3, (2.725, 9.0), (2.725, 14.0), (20.0, 14.0))
    place(top, m3m4, 20.0, 14.0)
    wire(top, MET4, 0.3, (20.0, 14.0), (20.0, 17.0))

    # Draw the block pin on met3 at the west edge
    wire(top, MET3, 0.3, (0.0, 12.0), (2.725, 12.0), (2.725, 9.0))
    box(top, MET3_PIN, 0.0, 11.85, 0.6, 12.15)
    top.shapes(layout.layer(*MET3_LABEL)).insert(pya.DText("data_in", 0.3, 12.0))

    # Draw two met4 power straps, one met5 strap and the vias where they cross
    for x in (12.0, 30.0):
        end = 17.0 if variant == "strap" and x == 12.0 else 19.0
        wire(top, MET4, 1.6, (x, 1.0), (x, end))
        place(top, m4m5, x, 10.0)
    y = 10.5 if variant == "met5" else 10.0
    wire(top, MET5, 1.6, (1.0, y), (39.0, y))

    # Rewire as a metal-only change: move the met2 jog, add a signal run on met4 and take
    # the spare's input, whose li1 pin holds the new via's li1 pad
    if variant == "metal":
        top.shapes(layout.layer(*MET2)).clear()
        wire(top, MET2, 0.14, (2.725, 6.75), (2.725, 8.5), (4.105, 8.5), (4.105, 6.75))
        wire(top, MET2, 0.14, (2.725, 8.5), (2.725, 9.0))
        place(top, l1m1, 7.325, 6.75)
        place(top, m1m2, 7.325, 6.75)
        wire(top, MET2, 0.14, (7.325, 6.75), (7.325, 14.0))
        place(top, m2m3, 7.325, 14.0)
        wire(top, MET3, 0.3, (20.0, 14.0), (22.0, 14.0))
        place(top, m3m4, 22.0, 14.0)
        wire(top, MET4, 0.3, (22.0, 14.0), (22.0, 18.0), (26.0, 18.0))
    if variant == "li1":
        place(top, l1m1, 7.2, 6.4)
    if variant == "via4":
        box(top, VIA4, 29.9, 12.9, 30.1, 13.1)
    if variant == "short":
        wire(top, MET4, 0.3, (20.0, 14.0), (20.0, 17.0), (29.3, 17.0))
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)

    # Write the start, then every variant against it
    for variant in ("start", "same", "metal", "base", "li1", "via4", "met5", "strap", "short"):
        path = os.path.join(args.folder, f"{variant}.gds")
        build(variant).write(path)
        print(f"make_cases: wrote {path}", flush=True)

    # Write inputs that cannot be read: a cut file, a text file and a layout with another top
    with open(os.path.join(args.folder, "start.gds"), "rb") as stream:
        data = stream.read()
    with open(os.path.join(args.folder, "cut.gds"), "wb") as stream:
        stream.write(data[:len(data) // 2])
    with open(os.path.join(args.folder, "text.gds"), "w") as stream:
        stream.write("VERSION 5.8 ;\n")
    layout = build("start")
    layout.rename_cell(layout.cell(TOP).cell_index(), "other_top")
    layout.write(os.path.join(args.folder, "other_top.gds"))
    print(f"make_cases: wrote cut.gds, text.gds and other_top.gds in {args.folder}", flush=True)


if __name__ == "__main__":
    main()
