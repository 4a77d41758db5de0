"""Antenna test layouts"""
import os
import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)


def box(cell, layout, layer, left, bottom, right, top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(left, bottom, right, top))


def draw(path, diode_on_metal1):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("vauxite")

    # Draw one transistor of gate area 0.13 um2 with its poly brought out to a contact
    box(cell, layout, ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(cell, layout, GATPOLY, 0.935, -0.5, 1.065, 1.5)
    box(cell, layout, GATPOLY, 0.7, 1.5, 1.3, 2.1)
    box(cell, layout, CONT, 0.92, 1.72, 1.08, 1.88)
    box(cell, layout, METAL1, 0.8, 1.6, 1.2, 2.0)

    # Join a 40 um2 Metal2 plate to the gate on Metal1, a ratio of about 300
    box(cell, layout, VIA1, 0.905, 1.705, 1.095, 1.895)
    box(cell, layout, METAL2, 0.5, 1.5, 40.5, 2.5)

    # Draw a 1 um2 diode with its own contact and Metal1 pad
    box(cell, layout, ACTIV, 10.0, -5.0, 11.0, -4.0)
    box(cell, layout, CONT, 10.42, -4.58, 10.58, -4.42)
    box(cell, layout, METAL1, 10.3, -4.7, 10.7, -4.3)

    if diode_on_metal1:
        # Join the diode on Metal1, below the plate
        box(cell, layout, METAL1, 1.0, -4.7, 10.7, -4.3)
        box(cell, layout, METAL1, 1.0, -4.7, 1.4, 2.0)
    else:
        # Join the diode through Metal3 only, above the plate
        box(cell, layout, VIA1, 10.405, -4.595, 10.595, -4.405)
        box(cell, layout, METAL2, 10.3, -4.7, 10.7, -4.3)
        box(cell, layout, VIA2, 10.405, -4.595, 10.595, -4.405)
        box(cell, layout, METAL3, 10.3, -4.7, 10.7, 2.3)
        box(cell, layout, VIA2, 10.405, 1.905, 10.595, 2.095)

    layout.write(path)


def main(out):
    os.makedirs(out, exist_ok=True)
    draw(os.path.join(out, "diode_on_metal3.gds"), False)
    draw(os.path.join(out, "diode_on_metal1.gds"), True)
    print(f"antenna cases: diode_on_metal3.gds and diode_on_metal1.gds in {out}")


# Run as klayout -b -r scripts/antenna_cases.py -rd out_dir=DIR, or with a Python that has the klayout module
if __name__ == "__main__":
    if "out_dir" in globals():
        main(out_dir)
    elif len(sys.argv) == 2:
        main(sys.argv[1])
    else:
        sys.exit("usage: antenna_cases.py OUT_DIR")
