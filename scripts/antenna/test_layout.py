# ---------------------------------------------------------------------------
# test_layout.py
# Small layouts on which the antenna check must fail or pass
# ---------------------------------------------------------------------------
#
# Each holds one 1 um2 gate whose poly leads by a contact to pads on Metal1
# and Metal2 and a plate on Metal3 (about 300 um2 of metal in all):
#   bad    no diode: the check must fail, with a ratio near 302 from Metal3;
#   high   a diode joined to the gate only by Metal4: the kit's deck counts
#          it on every layer, this check must fail as for 'bad';
#   good   a diode joined by Metal1: the check must pass with no marker;
#   stand  no diode, a smaller plate (ratio near 212): the check passes
#          with one gate standing.
# Usage: $PYTHON_EXE test_layout.py OUTDIR   (writes NAME.gds, cell TOP)

import os
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT = (1, 0), (5, 0), (6, 0)
METAL = {1: (8, 0), 2: (10, 0), 3: (30, 0), 4: (50, 0)}
VIA = {1: (19, 0), 2: (29, 0), 3: (49, 0)}


def write(name, plate, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))

    # Gate: poly 1 um wide across active 1 um tall
    box(ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(GATPOLY, 0.5, -0.3, 1.5, 3.0)
    box(CONT, 0.92, 2.22, 1.08, 2.38)
    box(METAL[1], 0.6, 2.0, 1.4, 2.6)
    box(VIA[1], 0.905, 2.205, 1.095, 2.395)
    box(METAL[2], 0.6, 2.0, 1.4, 2.6)
    box(VIA[2], 0.905, 2.205, 1.095, 2.395)
    width, height = plate
    box(METAL[3], 0.6, 2.0, 0.6 + width, 2.0 + height)

    if diode:
        # n+ diffusion 1 um2 with a contact, 30 um east of the gate
        box(ACTIV, 30.0, 0.0, 31.0, 1.0)
        box(CONT, 30.42, 0.42, 30.58, 0.58)
        box(METAL[1], 30.2, 0.2, 30.8, 0.8)
    if diode == "metal1":
        box(METAL[1], 1.0, 2.0, 30.8, 2.6)
        box(METAL[1], 30.2, 0.2, 30.8, 2.6)
    elif diode == "metal4":
        # Diode side: a stack up to Metal4
        for level in (1, 2, 3):
            box(VIA[level], 30.405, 0.405, 30.595, 0.595)
            box(METAL[level + 1], 30.2, 0.2, 30.8, 0.8)
        # Gate side: from the plate's far corner up to Metal4, and across
        box(VIA[3], width + 0.105 - 0.6, 2.205, width + 0.295 - 0.6, 2.395)
        box(METAL[4], width - 0.8, 2.0, width + 0.0, 2.6)
        box(METAL[4], width - 0.8, 0.2, 30.8, 0.8)
        box(METAL[4], width - 0.8, 0.2, width + 0.0, 2.6)

    path = os.path.join(sys.argv[1], f"{name}.gds")
    layout.write(path)
    print(f"wrote {path}")


os.makedirs(sys.argv[1], exist_ok=True)
write("bad", (20.0, 15.0), None)
write("high", (20.0, 15.0), "metal4")
write("good", (20.0, 15.0), "metal1")
write("stand", (14.0, 15.0), None)
