#!/usr/bin/env python3
"""Draw a small GDS of antenna cases on the kit's layers.

usage: draw_cases.py OUT.gds
"""
import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)


def draw_case(layout, top, name, x, wire_length, diode_above):
    cell = layout.create_cell(name)
    shapes = {key: cell.shapes(layout.layer(*key)) for key in (ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2)}
    box = db.DBox

    # gate, its poly landing and contact
    shapes[ACTIV].insert(box(0.0, 0.0, 2.0, 0.5))
    shapes[GATPOLY].insert(box(0.935, -0.3, 1.065, 1.2))
    shapes[GATPOLY].insert(box(0.8, 1.2, 1.2, 1.6))
    shapes[CONT].insert(box(0.92, 1.32, 1.08, 1.48))

    # Metal1 wire from the contact
    shapes[METAL1].insert(box(0.9, 1.3, 1.1, 1.5))
    shapes[METAL1].insert(box(0.9, 1.3, 1.1, 1.3 + wire_length))

    if diode_above:
        # diode of 1 um2 to the side, joined through Metal2 only
        top_y = 1.3 + wire_length
        shapes[VIA1].insert(box(0.91, top_y - 0.2, 1.09, top_y - 0.02))
        shapes[METAL2].insert(box(0.85, top_y - 0.25, 6.15, top_y + 0.05))
        shapes[VIA1].insert(box(5.91, top_y - 0.2, 6.09, top_y - 0.02))
        shapes[METAL1].insert(box(5.85, top_y - 3.0, 6.15, top_y))
        shapes[ACTIV].insert(box(5.5, top_y - 4.0, 6.5, top_y - 3.0))
        shapes[CONT].insert(box(5.92, top_y - 3.58, 6.08, top_y - 3.42))
        shapes[METAL1].insert(box(5.85, top_y - 3.65, 6.15, top_y - 2.9))

    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, 0.0)))


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__.strip())
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_cases")

    # Each gate is 0.13 x 0.50 um. A 100 um wire gives a ratio of about 308,
    # a 10 um wire about 31. The diode above is joined by Metal2 alone, which
    # the kit's deck counts as protection for the Metal1 below.
    draw_case(layout, top, "long_metal1", 0.0, 100.0, False)
    draw_case(layout, top, "diode_above", 20.0, 100.0, True)
    draw_case(layout, top, "short_metal1", 40.0, 10.0, False)
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
