"""Bad copies of a routed glc database for the trunk-joins check.

generate (under openroad -python) writes two copies into the --out folder:
join.odb, in which one trunk net gets an M2 wire, as routed wiring of the net,
from one of its pins with M2 geometry to another such pin of the same net 0.5
to 3 um away; and open.odb, in which one clock gate on a trunk net is moved
2.16 um (ten sites) along its row, its wiring left as it was, so that its clock
pin is cut off. verify (plain python3) runs the check on the original and on
each copy, and fails unless join.odb has one more join that is not allowed, on
that net, with no more allowed joins, and open.odb lists its net as not
connected.
"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "trunk_joins.py")
sys.path.insert(0, os.path.join(ROOT, "scripts"))


def generate(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    make_join(arguments.db, os.path.join(arguments.out, "join.odb"))
    make_open(arguments.db, os.path.join(arguments.out, "open.odb"))
    return 0


def make_join(path, out):
    import odb
    import rule_check
    import trunk_joins
    database, block = rule_check.load_database(path)
    layer = database.getTech().findLayer("M2")
    dbu = block.getDbUnitsPerMicron()
    trunks, _ = rule_check.trunk_nets(block)
    choice = None
    for name in trunks:
        net = block.findNet(name)
        pins = [p for p in trunk_joins.pin_shapes(net) if "M2" in p[1]]
        for first in range(len(pins)):
            for second in range(first + 1, len(pins)):
                distance = trunk_joins.gap(pins[first][2], pins[second][2])
                if 0.5 * dbu <= distance <= 3 * dbu and (choice is None or distance < choice[0]):
                    choice = (distance, net, pins[first], pins[second])
    if choice is None:
        raise RuntimeError("no trunk net has two M2 pins 0.5 to 3 um apart")
    _, net, (name_a, _, a), (name_b, _, b) = choice
    ax, ay = (a[0] + a[2]) // 2, (a[1] + a[3]) // 2
    bx, by = (b[0] + b[2]) // 2, (b[1] + b[3]) // 2
    wire = net.getWire() or odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.append(wire)
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(ax, ay)
    if bx != ax:
        encoder.addPoint(bx, ay)
    if by != ay:
        encoder.addPoint(bx, by)
    encoder.end()
    odb.write_db(database, out)
    with open(out + ".net", "w") as handle:
        handle.write(net.getName() + "\n")
    print(f"trunk_joins_bad: {net.getName()} gets an M2 wire from {name_a} to {name_b} "
          f"({choice[0] / dbu:.3f} um apart)")


def make_open(path, out):
    import odb
    import rule_check
    database, block = rule_check.load_database(path)
    trunks, _ = rule_check.trunk_nets(block)
    for name in trunks:
        net = block.findNet(name)
        gates = [i for i in net.getITerms() if i.isInputSignal() and i.getMTerm().getName() == "CLK"]
        if net.getWire() is not None and len(net.getITerms()) > 2 and gates:
            break
    else:
        raise RuntimeError("no routed trunk net with a clock gate and three pins")
    inst = gates[0].getInst()
    x, y = inst.getLocation()
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + round(2.16 * block.getDbUnitsPerMicron()), y)
    inst.setPlacementStatus(status)
    odb.write_db(database, out)
    with open(out + ".net", "w") as handle:
        handle.write(net.getName() + "\n")
    print(f"trunk_joins_bad: {inst.getName()} on {net.getName()} moved 2.16 um, its wiring kept")


def run_check(database, report):
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-python", "-exit", CHECK, "--db", database,
                             "--out", report], capture_output=True, text=True)
    if result.returncode not in (0, 1) or not os.path.exists(report):
        raise RuntimeError(f"the check could not run on {database}: {result.stderr.strip()}")
    text = open(report).read()
    counts = {}
    for key in ("  allowed", "  not allowed", "trunk nets whose metal shapes"):
        match = re.search(rf"^{key}.*: (\d+)$", text, re.M)
        if match is None:
            raise RuntimeError(f"no '{key.strip()}' count in {report}")
        counts[key.strip().split(" whose")[0]] = int(match.group(1))

    def listed(header, end):
        section = text.split(f"\n{header}\n", 1)[1].split(f"\n{end}", 1)[0]
        return [line.split(":")[0].strip() for line in section.splitlines() if line.strip()]

    names = {"join": listed("joins not allowed", "joins allowed\n"),
             "open": listed("trunk nets not connected", "result ")}
    return result.returncode, counts, names


def verify(arguments):
    base_status, base, _ = run_check(arguments.db, os.path.join(arguments.out, "original.rpt"))
    print(f"trunk_joins_bad: original exit {base_status}, {base}")
    faults = []
    for case in ("join", "open"):
        copy = os.path.join(arguments.out, f"{case}.odb")
        status, counts, names = run_check(copy, copy + ".rpt")
        net = open(copy + ".net").read().strip()
        print(f"trunk_joins_bad: {case} exit {status}, {counts}")
        if status != 1:
            faults.append(f"{case}: exit {status}, expected 1")
        if net not in names[case]:
            faults.append(f"{case}: {net} not listed")
        if case == "join":
            if counts["not allowed"] != base["not allowed"] + 1:
                faults.append(f"join: not allowed {counts['not allowed']}, expected {base['not allowed']} + 1")
            if counts["allowed"] > base["allowed"]:
                faults.append(f"join: allowed {counts['allowed']}, more than the original's {base['allowed']}")
        elif counts["trunk nets"] <= base["trunk nets"]:
            faults.append(f"open: {counts['trunk nets']} nets not connected, the original {base['trunk nets']}")
    if faults:
        print("trunk_joins_bad: FAIL " + "; ".join(faults))
        return 1
    print("trunk_joins_bad: PASS, each copy fails the check on its own net")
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
        print(f"trunk_joins_bad: ERROR {type(error).__name__}: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
