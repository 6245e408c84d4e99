#!/usr/bin/env python3
import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.cell("chromite_gw")
metal = layout.layer(90, 0)
straps = [shape.dbbox() for shape in top.shapes(metal).each()]

supply = {}
for shape in top.shapes(layout.layer(90, 2)).each():
    if shape.is_text():
        point = shape.dtext.trans.disp
        for strap in straps:
            if strap.contains(db.DPoint(point.x, point.y)):
                supply[strap] = shape.text_string

# the closest pair with no other strap between them along their common height
best = None
for analog in [strap for strap, name in supply.items() if name == "VDDA"]:
    for digital in [strap for strap, name in supply.items() if name == "VDD"]:
        low, high = max(analog.bottom, digital.bottom), min(analog.top, digital.top)
        left, right = sorted((analog, digital), key=lambda strap: strap.left)
        between = [strap for strap in straps if strap.left >= left.right and strap.right <= right.left
                   and strap.top > low and strap.bottom < high]
        gap = right.left - left.right
        if high > low and not between and (best is None or gap < best[0]):
            best = (gap, left, right, (low + high) / 2)
if best is None:
    sys.exit("join_strap: no VDDA strap beside a VDD strap")

gap, left, right, y = best
bar = db.DBox(left.center().x, y - 0.2, right.center().x, y + 0.2)
top.shapes(metal).insert(bar)
layout.write(target)
print(f"join_strap: M9 bar {bar} across {gap:.3f} um")
