"""Base copy for the bad change files in tests/cases/eco_change_bad/.

Run with: openroad -no_init -no_splash -python -exit tests/cases/eco_change_bad.py BASE.odb OUT.odb
Spare modules 0 and 1 (a nand2 and its tie cell, as the spares convention names
them) are added where the base lacks them, placed at the core's corner, since
the apply step reads only their connections. The nand2 of module 1 then gets its
B input on a functional net, so that it reads as a spare in use.
"""

import sys
from pathlib import Path

import odb


def spare_module(block, database, module):
    tie_name = f"spare_{module}_tie"
    nand = block.findInst(f"spare_{module}_nand2")
    if nand is not None:
        return nand
    corner = block.getCoreArea()
    tie_net = block.findNet(tie_name) or odb.dbNet_create(block, tie_name)
    tie = odb.dbInst_create(block, database.findMaster("TIELOx1_ASAP7_75t_L"), tie_name)
    nand = odb.dbInst_create(block, database.findMaster("NAND2x1_ASAP7_75t_L"), f"spare_{module}_nand2")
    for inst in (tie, nand):
        inst.setLocation(corner.xMin(), corner.yMin())
        inst.setPlacementStatus("PLACED")
    tie.findITerm("L").connect(tie_net)
    nand.findITerm("A").connect(tie_net)
    nand.findITerm("B").connect(tie_net)
    print(f"eco_change_bad: spare module {module} added")
    return nand


def main():
    base, out = sys.argv[1:3]
    database = odb.dbDatabase.create()
    odb.read_db(database, base)
    block = database.getChip().getBlock()
    spare_module(block, database, 0)
    used = spare_module(block, database, 1)
    functional = next(net for net in block.getNets()
                      if net.getSigType() == "SIGNAL" and not net.getName().startswith("spare_")
                      and any(i.isOutputSignal() for i in net.getITerms()) and len(net.getITerms()) > 2)
    pin = used.findITerm("B")
    tie_net = pin.getNet()
    held = tie_net is not None and tie_net.isDoNotTouch()
    for item in (used, tie_net):
        if item is not None:
            item.setDoNotTouch(False)
    pin.disconnect()
    pin.connect(functional)
    if held:
        tie_net.setDoNotTouch(True)
    used.setDoNotTouch(True)
    odb.write_db(database, out)
    print(f"eco_change_bad: {used.getName()}/B on {functional.getName()}, written to {out}")
    # the copy's digest, which the good base lines of the bad change files carry
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "scripts"))
    from eco_map import layout_digest
    copy = odb.dbDatabase.create()
    odb.read_db(copy, out)
    Path(out + ".digest").write_text(layout_digest(copy.getChip().getBlock()) + "\n")


main()
