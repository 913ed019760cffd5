#!/usr/bin/env python3
# Small GDS cases of the mask-change report

import argparse
import os
import sys

import klayout.db as db

DBU = 0.00025
SITE = 0.054
ROW = 0.27

# ASAP7 layer numbers
FIN = (2, 0)
GATE = (7, 0)
ACTIVE = (11, 0)
M1 = (19, 0)
M1_PIN = (19, 251)
M2 = (20, 0)
M2_PIN = (20, 251)
V1 = (21, 0)
BOUNDARY = (100, 0)
DIEAREA = (235, 0)


def box(cell, layout, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top))


def standard_cell(layout, name, sites, pins):
    cell = layout.create_cell(name)
    width = sites * SITE
    box(cell, layout, BOUNDARY, 0, 0, width, ROW)
    box(cell, layout, ACTIVE, 0.027, 0.036, width - 0.027, ROW - 0.036)
    for fin in range(4):
        box(cell, layout, FIN, 0, 0.027 + fin * 0.054, width, 0.045 + fin * 0.054)
    for gate in range(1, sites):
        box(cell, layout, GATE, gate * SITE - 0.01, 0, gate * SITE + 0.01, ROW)
    box(cell, layout, M1, 0, -0.009, width, 0.009)
    box(cell, layout, M1, 0, ROW - 0.009, width, ROW + 0.009)
    for index, pin in enumerate(pins):
        x = (index + 0.5) * SITE
        box(cell, layout, M1, x - 0.009, 0.063, x + 0.009, 0.207)
        cell.shapes(layout.layer(*M1_PIN)).insert(db.DText(pin, db.DTrans(x, 0.135)))
    return cell


def via_cell(layout):
    cell = layout.create_cell("VIA12")
    box(cell, layout, M1, -0.009, -0.027, 0.009, 0.027)
    box(cell, layout, V1, -0.009, -0.009, 0.009, 0.009)
    box(cell, layout, M2, -0.027, -0.009, 0.027, 0.009)
    return cell


def place(top, cell, name, x, y, mirror=False):
    transformation = db.DTrans(db.DTrans.M0 if mirror else db.DTrans.R0, db.DVector(x, y))
    instance = top.insert(db.DCellInstArray(cell.cell_index(), transformation))
    instance.set_property(1, name)
    return instance


def block(variant):
    layout = db.Layout()
    layout.dbu = DBU
    inverter = standard_cell(layout, "INV", 3, ["A", "Y"])
    nand = standard_cell(layout, "NAND2", 4, ["A", "B", "Y"])
    via = via_cell(layout)
    top = layout.create_cell("block")

    # Draw the outline and place the cells in two rows
    width = 1.296 if variant == "outline_changed" else 1.08
    box(top, layout, DIEAREA, 0, 0, width, 2 * ROW)
    inverter_x = 0.108 + (SITE if variant == "cell_moved" else 0)
    place(top, inverter, "u_inv", inverter_x, 0)
    place(top, nand, "u_nand", 0.540, 0)
    place(top, inverter, "u_spare_inv", 0.108, 2 * ROW, mirror=True)

    # Draw the wires and vias of the top
    top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(0.189, 0.135)))
    top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(0.567, 0.135)))
    box(top, layout, M2, 0.162, 0.126, 0.594, 0.144)
    label = "data_b" if variant == "label_renamed" else "data_a"
    top.shapes(layout.layer(*M2_PIN)).insert(db.DText(label, db.DTrans(0.378, 0.135)))

    # Move the spare inverter's input to a new net, with metal only
    if variant == "metal_eco":
        top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(0.135, 0.405)))
        box(top, layout, M2, 0.108, 0.396, 0.594, 0.414)
    if variant == "unnamed_layer":
        box(top, layout, (250, 0), 0, 0, 0.1, 0.1)
    return layout


VARIANTS = ["reference", "metal_eco", "label_renamed", "cell_moved", "outline_changed", "unnamed_layer"]


def main():
    parser = argparse.ArgumentParser(description="Write the small GDS cases of the mask-change report.")
    parser.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)), help="folder to write")
    args = parser.parse_args()
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    os.makedirs(args.out, exist_ok=True)
    for variant in VARIANTS:
        path = os.path.join(args.out, f"{variant}.gds")
        block(variant).write(path, options)
        print(f"make_cases: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
