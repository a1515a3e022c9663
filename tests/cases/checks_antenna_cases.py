"""Layouts for the test of the antenna check, written at run time.

One gate of 0.2 um2 whose poly is contacted to a Metal1 plate of 100 um2 (ratio 500 against the kit's 200),
and a diode of 1 um2 of n-diffusion:
  unprotected  no diode on the net                                 the check must fail
  late_diode   the diode reaches the plate only through Metal2      the check must fail at Metal1
  protected    the diode's Metal1 joins the plate                   the check must pass
Layer numbers are the kit's (Activ 1, GatPoly 5, Cont 6, Metal1 8, Metal2 10, Via1 19).
usage: python3 checks_antenna_cases.py FOLDER
"""
import os
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, METAL2, VIA1 = (1, 0), (5, 0), (6, 0), (8, 0), (10, 0), (19, 0)


def write_case(folder, name, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))

    # the gate: poly 0.2 um wide across 1 um of active, running on to a contacted pad on field oxide
    box(ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(GATPOLY, 0.9, -0.3, 1.1, 3.0)
    box(GATPOLY, 0.7, 2.4, 1.3, 3.0)
    box(CONT, 0.92, 2.62, 1.08, 2.78)
    # the plate on Metal1
    box(METAL1, 0.5, 2.3, 10.5, 12.3)
    if diode is None:
        pass
    else:
        # the diode: 1 um2 of n-diffusion 15 um east, contacted to Metal1
        box(ACTIV, 15.0, 2.0, 16.0, 3.0)
        box(CONT, 15.42, 2.42, 15.58, 2.58)
        if diode == "metal1":
            box(METAL1, 10.0, 2.3, 15.8, 2.8)
        elif diode == "metal2":
            box(METAL1, 15.2, 2.2, 15.8, 2.8)
            box(VIA1, 15.41, 2.41, 15.59, 2.59)
            box(VIA1, 10.01, 2.41, 10.19, 2.59)
            box(METAL2, 9.9, 2.3, 15.8, 2.7)
        else:
            raise ValueError(diode)
    layout.write(os.path.join(folder, name + ".gds"))


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    write_case(folder, "unprotected", None)
    write_case(folder, "late_diode", "metal2")
    write_case(folder, "protected", "metal1")


if __name__ == "__main__":
    main()
