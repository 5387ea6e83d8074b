"""Write the cases of the via enclosure check (scripts/via_enclosure.py) into a folder.

line_end.gds   a 0.032 um M7 line that ends 4 nm past the top cut of a V7 array
               under a 1.6 um M8 stripe, as pdngen ends a supply line inside the
               stripe above it; the top cut, at (0.016, 1.984), must fail V7.M7.EN.1.
stripe_end.gds a 0.04 um M8 line that ends at the edge of a V8 cut under an M9
               stripe; the cut, at (0.480, 0.020), must fail V8.M8.EN.1.
enclosed.gds   both, with the M7 line 11 nm and the M8 line 20 nm past their
               cuts: every cut passes, and it holds no V6 cut.
"""

import os
import sys

import klayout.db as db

DBU = 4000
LAYERS = {"M7": 70, "M8": 80, "M9": 90, "V7": 75, "V8": 85}


def um(value):
    return round(value * DBU)


def box(cell, layout, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(LAYERS[layer], 0)).insert(db.Box(um(x0), um(y0), um(x1), um(y1)))


def write(folder, name, line_top, stripe_right, with_line, with_stripe):
    layout = db.Layout()
    layout.dbu = 1.0 / DBU
    top = layout.create_cell("glc")
    if with_line:
        box(top, layout, "M7", 0.0, -1.0, 0.032, line_top)
        box(top, layout, "M8", -0.5, 0.404, 0.5, 2.004)
        for row in range(21):
            center = 1.984 - 0.078 * row
            box(top, layout, "V7", 0.0, center - 0.016, 0.032, center + 0.016)
    if with_stripe:
        box(top, layout, "M8", -2.0, 0.0, stripe_right, 0.04)
        box(top, layout, "M9", 0.2, -2.0, 0.52, 2.0)
        box(top, layout, "V8", 0.46, 0.0, 0.5, 0.04)
    layout.write(os.path.join(folder, name + ".gds"))


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
write(folder, "line_end", 2.004, 0.5, True, False)
write(folder, "stripe_end", 2.004, 0.5, False, True)
write(folder, "enclosed", 2.011, 0.52, True, True)
