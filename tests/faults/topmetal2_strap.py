# ------------------------------------------------------------------------------
# topmetal2_strap.py : a TopMetal2 strap across the block
# ------------------------------------------------------------------------------
#
# $PYTHON_EXE tests/faults/topmetal2_strap.py [GDS], from the root of a copy of
# the project. The default is build/flow/6_final.gds.
#
# A 10 um strap on TopMetal2 drawing (GDS 134/0) crosses the top cell, as a
# grid script that ran one layer too high would draw it. The file is written
# next to the original and renamed over it, so that a linked file is replaced
# and its target never written.

import os
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)
WIDTH_UM = 10.0

gds = sys.argv[1] if len(sys.argv) > 1 else "build/flow/6_final.gds"

layout = db.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"{gds} has {len(tops)} top cells, expected one")
top = tops[0]

box = top.bbox()
middle = box.center().y
half = round(WIDTH_UM / layout.dbu / 2)
top.shapes(layout.layer(*TOP_METAL2)).insert(db.Box(box.left, middle - half, box.right, middle + half))
print(f"TopMetal2 strap {WIDTH_UM:g} um wide across {top.name} at y = {middle * layout.dbu:.3f} um")

temporary = gds + ".fault"
options = db.SaveLayoutOptions()
options.format = "GDS2"
layout.write(temporary, options)
os.replace(temporary, gds)
