"""Bad copies of a routed glc database for the ECO wiring comparison.

generate (under openroad -python) writes three copies into the --out folder,
each with one fault that a metal-only ECO must not bring: trunk.odb, in which
one trunk net gets a 2 um M5 wire from its driver pin; supply.odb, in which one
special wire of VSS is removed; and moved.odb, in which one filler cell is
moved one site along its row. verify (plain python3) compares the original
with itself and with each copy, and fails unless the original passes and each
copy fails on its own fault.
"""

import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "eco_wiring_compare.py")
FAULTS = {
    "trunk": "trunk nets changed",
    "supply": "special net VSS changed",
    "moved": "cells moved",
}


def load(path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def make_trunk(path, out):
    import odb
    database, block = load(path)
    layer = database.getTech().findLayer("M5")
    net, driver = next((n, i) for n in block.getNets() if n.getWireType() == "FIXED" and n.getWire() is not None
                       for i in n.getITerms() if i.isOutputSignal())
    box = driver.getBBox()
    x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x, y)
    encoder.addPoint(x + 2 * block.getDbUnitsPerMicron(), y)
    encoder.end()
    odb.write_db(database, out)
    return f"{net.getName()} gets an M5 wire from {driver.getInst().getName()}"


def make_supply(path, out):
    import odb
    database, block = load(path)
    swire = block.findNet("VSS").getSWires()[0]
    sbox = next(b for b in swire.getWires() if not b.isVia())
    text = f"{sbox.getTechLayer().getName()} ({sbox.xMin()} {sbox.yMin()}) ({sbox.xMax()} {sbox.yMax()})"
    odb.dbSBox.destroy(sbox)
    odb.write_db(database, out)
    return f"VSS loses its special wire on {text}"


def make_moved(path, out):
    import odb
    database, block = load(path)
    inst = next(i for i in block.getInsts() if i.getMaster().getName().startswith("FILLER"))
    x, y = inst.getLocation()
    inst.setLocation(x + inst.getMaster().getSite().getWidth(), y)
    odb.write_db(database, out)
    return f"{inst.getName()} moved one site"


def generate(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    for case, make in (("trunk", make_trunk), ("supply", make_supply), ("moved", make_moved)):
        print(f"eco_wiring_compare_bad: {case}: " + make(arguments.db, os.path.join(arguments.out, f"{case}.odb")))
    return 0


def run_check(base, eco, out, name):
    touched = os.path.join(out, "touched.txt")
    open(touched, "w").close()
    report = os.path.join(out, f"{name}.rpt")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-python", "-exit", CHECK, "--base", base,
                             "--eco", eco, "--rerouted", touched, "--out", report], capture_output=True, text=True)
    if result.returncode not in (0, 1) or not os.path.exists(report):
        raise RuntimeError(f"the comparison could not run on {eco}: {result.stderr.strip()}")
    return result.returncode, open(report).read()


def verify(arguments):
    faults = []
    status, _ = run_check(arguments.db, arguments.db, arguments.out, "original")
    print(f"eco_wiring_compare_bad: original exit {status}")
    if status != 0:
        faults.append(f"original: exit {status}, expected 0")
    for case, says in FAULTS.items():
        status, text = run_check(arguments.db, os.path.join(arguments.out, f"{case}.odb"), arguments.out, case)
        failed = [line for line in text.splitlines() if line.startswith("FAIL ")]
        print(f"eco_wiring_compare_bad: {case} exit {status}, {failed}")
        if status != 1 or not any(says in line for line in failed):
            faults.append(f"{case}: exit {status} without '{says}'")
    if faults:
        print("eco_wiring_compare_bad: FAIL " + "; ".join(faults))
        return 1
    print("eco_wiring_compare_bad: PASS, each copy fails the comparison on its own fault")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("step", choices=("generate", "verify"))
    parser.add_argument("--db", required=True, help="routed database")
    parser.add_argument("--out", required=True, help="folder of the bad copies")
    arguments = parser.parse_args()
    try:
        return generate(arguments) if arguments.step == "generate" else verify(arguments)
    except Exception as error:
        print(f"eco_wiring_compare_bad: ERROR {type(error).__name__}: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
