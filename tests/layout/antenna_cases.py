#!/usr/bin/env python3
"""Small layouts for the antenna check's self-test: antenna_cases.py OUTDIR"""
import os
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = 1, 5, 6, 8, 19, 10


def write(path, wire_length, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))

    # one gate of 0.2 um2, its poly contacted beside the channel
    box(ACTIV, 0, 0, 2, 1)
    box(GATPOLY, 0.9, -0.5, 1.1, 2.0)
    box(CONT, 0.92, 1.6, 1.08, 1.76)
    box(METAL1, 0.75, 1.45, 0.75 + wire_length, 1.95)

    # an n diffusion of 1 um2, joined on Metal1 or only through Metal2
    if diode:
        box(ACTIV, 110, 1.2, 111, 2.2)
        box(CONT, 110.42, 1.62, 110.58, 1.78)
        if diode == "metal1":
            box(METAL1, 0.75 + wire_length, 1.45, 111.1, 1.95)
        else:
            box(METAL1, 109.9, 1.45, 111.1, 1.95)
            box(VIA1, wire_length + 0.3, 1.6, wire_length + 0.49, 1.79)
            box(VIA1, 110.4, 1.6, 110.59, 1.79)
            box(METAL2, wire_length + 0.1, 1.45, 110.9, 1.95)
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        sys.exit(2)
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    # Metal1 over the gate: 50 um2 is a ratio of 250, 42 um2 one of 210
    write(os.path.join(out, "long_wire.gds"), 100, None)
    write(os.path.join(out, "standing_wire.gds"), 84, None)
    write(os.path.join(out, "short_wire.gds"), 10, None)
    write(os.path.join(out, "diode_on_metal1.gds"), 100, "metal1")
    write(os.path.join(out, "diode_on_metal2.gds"), 100, "metal2")


main()
