#!/usr/bin/env python3
"""Two small GDS cases for the antenna check of the final GDS, written at run time.

Each holds one gate, whose polysilicon a contact joins to a Metal1 wire of
200 um by 0.3 um, 60 um2 over 0.13 um2 of gate, about 460 times the gate
against the kit's limit of 200. In the case 'fault' the net has no diffusion,
so the check must fail on it. In the case 'diode' a diffusion of 1 um2 joins
the wire on Metal1, so the same gate is protected from the first metal on and
the check must pass. Layers are the kit's drawn layers, as its antenna deck
reads them.
"""

import argparse
import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    """A rectangle in um on a (layer, datatype) pair."""
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", choices=["fault", "diode"], required=True)
    parser.add_argument("--top", default="antenna_case")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(args.top)

    # One transistor: the gate is the polysilicon over the active area, 0.13 by 1 um
    box(cell, layout, ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(cell, layout, GATPOLY, 0.935, -0.5, 1.065, 1.5)
    # The polysilicon's pad on the field oxide, its contact, and the long Metal1 wire
    box(cell, layout, GATPOLY, 0.75, 1.5, 1.25, 2.0)
    box(cell, layout, CONT, 0.92, 1.67, 1.08, 1.83)
    box(cell, layout, METAL1, 0.85, 1.6, 200.85, 1.9)
    if args.case == "diode":
        # A diffusion of 1 um2 at the wire's far end, with its contact and a Metal1 pad over both
        box(cell, layout, ACTIV, 199.5, 3.0, 200.5, 4.0)
        box(cell, layout, CONT, 199.92, 3.42, 200.08, 3.58)
        box(cell, layout, METAL1, 199.85, 1.6, 200.15, 3.65)

    layout.write(args.out)
    print(f"antenna case '{args.case}' written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
