"""Puts the base's fill back exactly on the change's filled database.

The flow's fill step fills the gaps that the route left open, as the base's did,
but picks each filler's threshold flavour from its neighbours at that time. The
base swapped one cell's flavour after its fill (make ends), so a refill can pick
the other flavour for a filler beside it (trial on run r16: FILLER_69_1868). Each
filler of the change is given the master of the base's filler of its name, which
must stand in the same place with the same size; anything else stops the step.
Reads the base's 6_final.odb (GLC_ECO_BASE) and writes 5_3_fillcell.odb in place.
"""

import os
import sys

import odb

results = os.environ["RESULTS_DIR"]
base_db = odb.dbDatabase.create()
odb.read_db(base_db, os.environ["GLC_ECO_BASE"])
base = base_db.getChip().getBlock()
database = odb.dbDatabase.create()
odb.read_db(database, os.path.join(results, "5_3_fillcell.odb"))
block = database.getChip().getBlock()

def fillers(block):
    return {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE_SPACER"}

base_fill = fillers(base)
fill = fillers(block)
if set(base_fill) != set(fill):
    print(f"eco_metal_fill: {len(set(fill) ^ set(base_fill))} fillers differ by name from the base", file=sys.stderr)
    sys.exit(1)
restored = 0
for name, inst in sorted(fill.items()):
    old = base_fill[name]
    if inst.getLocation() != old.getLocation() or inst.getOrient() != old.getOrient():
        print(f"eco_metal_fill: {name} stands elsewhere than in the base", file=sys.stderr)
        sys.exit(1)
    if inst.getMaster().getName() == old.getMaster().getName():
        continue
    master = database.findMaster(old.getMaster().getName())
    if master is None or master.getWidth() != inst.getMaster().getWidth() or not inst.swapMaster(master):
        print(f"eco_metal_fill: {name} cannot take {old.getMaster().getName()}", file=sys.stderr)
        sys.exit(1)
    print(f"eco_metal_fill: {name} back to {master.getName()} from the refill's choice")
    restored += 1
odb.write_db(database, os.path.join(results, "5_3_fillcell.odb"))
print(f"eco_metal_fill: {len(fill)} fillers as in the base, {restored} given back the base's master")
