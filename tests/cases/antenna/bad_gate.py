# ===========================================================================
# bad_gate.py : one gate under a large Metal1 plate
# ===========================================================================

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("antenna_bad")


def box(layer, x1, y1, x2, y2):
    scale = 1 / layout.dbu
    shape = db.Box(round(x1 * scale), round(y1 * scale), round(x2 * scale), round(y2 * scale))
    cell.shapes(layout.layer(layer, 0)).insert(shape)


# Layers of the kit (Activ, GatPoly, Cont, Metal1)
box(1, 0.0, 0.0, 2.0, 1.0)
box(5, 0.9, -0.3, 1.03, 1.3)
box(5, 0.7, 1.3, 1.23, 1.83)
box(6, 0.88, 1.48, 1.04, 1.64)

# 840 um2 of Metal1 on a 0.17 um2 gate, with no diode
box(8, 0.8, 1.4, 30.0, 30.0)

layout.write(sys.argv[1])
