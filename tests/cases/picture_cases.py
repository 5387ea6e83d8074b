"""Write the bad inputs of the layout pictures into a folder.

empty.gds holds VDD and VSS lines on M6 and M7 with their net names and no
signal routing, so nothing is left to draw once the supply is left out.
no_shapes.txt gives a die area and no trunk shape.
"""

import os
import sys

import klayout.db as db

DBU = 4000
DIE = (0, 0, 1171456, 585728)

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)

layout = db.Layout()
layout.dbu = 1.0 / DBU
top = layout.create_cell("glc")
top.shapes(layout.layer(235, 0)).insert(db.Box(*DIE))
for number, (layer, datatype) in enumerate(((60, 0), (70, 0))):
    index = layout.layer(layer, datatype)
    for step, net in enumerate(("VDD", "VSS")):
        offset = 8000 + 4096 * (step + 2 * number)
        if layer == 60:
            box = db.Box(DIE[0], offset, DIE[2], offset + 128)
        else:
            box = db.Box(offset, DIE[1], offset + 128, DIE[3])
        top.shapes(index).insert(box, layout.properties_id({1: net}))
layout.write(os.path.join(folder, "empty.gds"))

with open(os.path.join(folder, "no_shapes.txt"), "w") as handle:
    handle.write(f"dbu {DBU}\n")
    handle.write("die {} {} {} {}\n".format(*DIE))
