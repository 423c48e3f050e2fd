#!/usr/bin/env python3
# ============================================================================
# gds_add_box.py : copy of a GDS with one box added
# ============================================================================

import sys

import klayout.db as db

if len(sys.argv) != 5:
    sys.exit("usage: gds_add_box.py GDS LAYER/DATATYPE X0,Y0,X1,Y1 OUT (um, in the top cell)")
source, layer, corners, out = sys.argv[1:]

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
number, datatype = (int(word) for word in layer.split("/"))
x0, y0, x1, y1 = (float(word) for word in corners.split(","))
top.shapes(layout.layer(number, datatype)).insert(db.DBox(x0, y0, x1, y1))

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print("gds_add_box: %s with a box on %s at (%s) um in %s" % (out, layer, corners, top.name))
