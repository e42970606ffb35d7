#!/usr/bin/env python3
"""Write a small GDS for the strict antenna check: one gate on a long Metal1 wire with a diode beside it.

With --joined metal3 (the bad case) the diode's Metal1 island reaches the gate's only through Metal2 and Metal3, so
while Metal1 is made the gate sees about 40 um2 of Metal1 over a gate of 0.13 um2 (a ratio of about 300 against the
limit of 200) with no diode. The kit's deck counts that diode for every layer; the strict check must reject the
layout. With --joined metal1 (the good case) the same diode sits on the gate's Metal1 wire and protects it from the
first metal on, so the check must pass.

Layers are the kit's drawing layers as its antenna deck reads them.
"""

import argparse

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out")
    parser.add_argument("--joined", choices=["metal1", "metal3"], required=True)
    parser.add_argument("--top", default="antenna_case")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(args.top)

    def draw(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))

    # A transistor: gate 0.13 um x 1 um over Activ, its poly led out to a contact
    draw(ACTIV, 0.0, 0.0, 1.2, 1.0)
    draw(GATPOLY, 0.535, -0.3, 0.665, 1.6)
    draw(GATPOLY, 0.4, 1.6, 0.8, 2.0)
    draw(CONT, 0.51, 1.71, 0.67, 1.87)
    # The gate's Metal1 wire, 100 um x 0.4 um
    draw(METAL1, 0.4, 1.6, 100.4, 2.0)

    # A diode of 2 um x 2 um with a contact to its own Metal1
    draw(ACTIV, 110.0, 10.0, 112.0, 12.0)
    draw(CONT, 110.9, 10.9, 111.06, 11.06)
    if args.joined == "metal1":
        # On the gate's wire: joined from Metal1 on
        draw(METAL1, 100.0, 1.6, 111.2, 2.0)
        draw(METAL1, 110.8, 1.6, 111.2, 11.2)
    else:
        # Its own Metal1 island, joined to the gate's wire through Metal2 and Metal3 only
        draw(METAL1, 110.8, 10.8, 111.2, 11.2)
        for x, y in ((100.0, 1.8), (111.0, 11.0)):
            draw(VIA1, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
            draw(METAL2, x - 0.2, y - 0.2, x + 0.2, y + 0.2)
            draw(VIA2, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
        draw(METAL3, 99.8, 1.6, 111.2, 2.0)
        draw(METAL3, 110.8, 1.6, 111.2, 11.2)

    layout.write(args.out)


if __name__ == "__main__":
    main()
