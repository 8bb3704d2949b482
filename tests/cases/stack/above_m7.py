"""Writes a small block whose GDS has a strap on M8 (layer 80) beside its M1 to M7 shapes."""

import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("trc")
for layer in (19, 20, 30, 40, 50, 60, 70, 80):
    top.shapes(layout.layer(layer, 0)).insert(kdb.Box(0, 0, 1000, 20000))
layout.write(sys.argv[1])
