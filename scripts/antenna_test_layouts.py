"""Small layouts for the negative test of scripts/antenna_strict.sh.

    $PYTHON_EXE scripts/antenna_test_layouts.py OUTDIR

Writes three GDS files, each with one top cell of the same name: a gate of 0.065 um2 whose
poly reaches a Metal2 plate of 30 um2 (a Metal2 ratio of about 460, against the limit of 200)

    plate_bare.gds         no diode                                  strict check fails
    plate_diode_m1.gds     a 1 um2 diode joined on Metal1            strict check passes
    plate_diode_m3.gds     the same diode joined only through Metal3 strict check fails; the
                                                                     kit's own deck passes it

Layer numbers are the kit's drawing layers as its antenna deck reads them.
"""
import os
import sys

import klayout.db as db

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Metal2": (10, 0),
    "Via1": (19, 0), "Via2": (29, 0), "Metal3": (30, 0),
}


def layout(name, diode):
    ly = db.Layout()
    ly.dbu = 0.001
    top = ly.create_cell(name)

    def box(layer, x0, y0, x1, y1):
        top.shapes(ly.layer(*LAYERS[layer])).insert(db.DBox(x0, y0, x1, y1))

    # The transistor: gate 0.13 x 0.5 um, its poly up to a contacted pad.
    box("Activ", 0.0, 0.0, 1.0, 0.5)
    box("GatPoly", 0.45, -0.3, 0.58, 1.5)
    box("GatPoly", 0.30, 1.0, 0.73, 1.5)
    box("Cont", 0.44, 1.17, 0.60, 1.33)
    box("Metal1", 0.30, 1.0, 0.80, 1.6)
    box("Via1", 0.45, 1.2, 0.64, 1.39)
    # The plate: 10 x 3 um of Metal2.
    box("Metal2", 0.0, 1.0, 10.0, 4.0)
    if diode is None:
        return ly
    # The diode: 1 x 1 um of contacted active, away from the transistor.
    box("Activ", 3.0, -3.0, 4.0, -2.0)
    box("Cont", 3.42, -2.58, 3.58, -2.42)
    box("Metal1", 3.2, -2.8, 3.8, -2.2)
    if diode == "m1":
        # Joined on Metal1, below the plate.
        box("Metal1", 0.30, -2.8, 3.8, -2.2)
        box("Metal1", 0.30, -2.8, 0.80, 1.6)
    else:
        # Joined only through Metal3: up from the diode to Metal3, over to the plate, and
        # down to it.
        box("Via1", 3.4, -2.6, 3.59, -2.41)
        box("Metal2", 3.2, -2.8, 3.8, -2.2)
        box("Via2", 3.4, -2.6, 3.59, -2.41)
        box("Metal3", 3.2, -2.8, 3.8, 2.5)
        box("Via2", 3.4, 2.2, 3.59, 2.39)
    return ly


def main():
    if len(sys.argv) != 2:
        sys.exit(f"usage: {sys.argv[0]} OUTDIR")
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    for name, diode in (("plate_bare", None), ("plate_diode_m1", "m1"), ("plate_diode_m3", "m3")):
        layout(name, diode).write(os.path.join(out, name + ".gds"))
        print(f"wrote {os.path.join(out, name + '.gds')}")


if __name__ == "__main__":
    main()
