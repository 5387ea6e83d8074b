"""Bad copies of a placed database for CI's placement check (flow/scripts/ci_check.tcl).

Run with: openroad -no_init -no_splash -python -exit tests/cases/ci_check_bad.py BASE.odb OUT_DIR

Writes two copies, each of which must fail the check with "clock pins without a clock":
  spare_in_use.odb  spare_0_dff with its D on a functional net while its clock stays on
                    the tie cell, so it is a register in use without a clock;
  unclocked.odb     a functional scan flop with its CLK moved to module 0's tie net.
The check allows an unclocked CLK only on a spare flop whose every input is tied and
whose QN drives nothing.

A third copy must fail with "supply VDD grid disconnected":
  floating_rail.odb the highest VDD followpin rail that spans the core without its via
                    stacks up to the M5 straps, so its cells keep their supply pins on
                    VDD and every macro keeps its V4 cuts, but the rail reaches no M6
                    or M7 line.
"""

import sys
from pathlib import Path

import odb


def writable(*items):
    for item in items:
        if item is not None:
            item.setDoNotTouch(False)


def main():
    base, out = sys.argv[1], Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)

    database = odb.dbDatabase.create()
    odb.read_db(database, base)
    block = database.getChip().getBlock()
    flop = block.findInst("spare_0_dff")
    if flop is None:
        sys.exit("ci_check_bad: the database has no spare_0_dff")
    functional = next(net for net in block.getNets()
                      if net.getSigType() == "SIGNAL" and not net.getName().startswith("spare_")
                      and any(i.isOutputSignal() for i in net.getITerms()) and len(net.getITerms()) > 2)
    pin = flop.findITerm("D")
    writable(flop, pin.getNet())
    pin.disconnect()
    pin.connect(functional)
    odb.write_db(database, str(out / "spare_in_use.odb"))
    print(f"ci_check_bad: spare_0_dff/D on {functional.getName()}, clock tied, written to {out / 'spare_in_use.odb'}")

    database = odb.dbDatabase.create()
    odb.read_db(database, base)
    block = database.getChip().getBlock()
    tie = block.findInst("spare_0_tie").findITerm("L").getNet()
    victim = next(inst for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("SDFH") and not inst.getName().startswith("spare_"))
    pin = victim.findITerm("CLK")
    writable(victim, pin.getNet(), tie)
    pin.disconnect()
    pin.connect(tie)
    odb.write_db(database, str(out / "unclocked.odb"))
    print(f"ci_check_bad: {victim.getName()}/CLK on {tie.getName()}, written to {out / 'unclocked.odb'}")

    database = odb.dbDatabase.create()
    odb.read_db(database, base)
    block = database.getChip().getBlock()
    grid = block.findNet("VDD").getSWires()[0]
    rails = {}
    for box in grid.getWires():
        if not box.isVia() and box.getTechLayer().getName() == "M2" and box.getWireShapeType() == "FOLLOWPIN":
            rails.setdefault((box.yMin(), box.yMax()), []).append((box.xMin(), box.xMax()))
    core = block.getCoreArea()
    spanning = [rail for rail, segments in rails.items()
                if len(segments) == 1 and segments[0][0] <= core.xMin() and segments[0][1] >= core.xMax()]
    if not spanning:
        sys.exit("ci_check_bad: no VDD followpin rail spans the core")
    low, high = max(spanning)
    left, right = rails[(low, high)][0]
    removed = []
    for box in grid.getWires():
        if box.isVia():
            via = box.getBlockVia() or box.getTechVia()
            x, y = box.getViaXY()
            if via.getBottomLayer().getName() in ("M2", "M3", "M4") and left <= x <= right and low <= y <= high:
                removed.append(box)
        elif box.getTechLayer().getName() == "M3" and box.yMin() < high and box.yMax() > low:
            removed.append(box)
    if not removed:
        sys.exit(f"ci_check_bad: the VDD rail at {low} has no vias to remove")
    for box in removed:
        odb.dbSBox.destroy(box)
    odb.write_db(database, str(out / "floating_rail.odb"))
    dbu = block.getDbUnitsPerMicron()
    print(f"ci_check_bad: VDD rail at y = {(low + high) / 2 / dbu:.3f} um without its {len(removed)} via and M3 shapes,"
          f" written to {out / 'floating_rail.odb'}")


main()
