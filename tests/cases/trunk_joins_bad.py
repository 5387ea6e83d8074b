"""A bad copy of a routed glc database for the trunk-joins check.

generate (under openroad -python) writes a copy in which one trunk net gets an
M2 wire, as routed wiring of the net, from one of its pins with M2 geometry to
another such pin of the same net 0.5 to 3 um away. verify (plain python3) runs
the check on the original and on the copy, and fails unless the copy has one
more join that is not allowed, on that net, and the original's allowed joins
are unchanged.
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
    import odb
    import rule_check
    import trunk_joins
    database, block = rule_check.load_database(arguments.db)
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
    odb.write_db(database, arguments.out)
    with open(arguments.out + ".net", "w") as handle:
        handle.write(net.getName() + "\n")
    print(f"trunk_joins_bad: {net.getName()} gets an M2 wire from {name_a} to {name_b} "
          f"({choice[0] / dbu:.3f} um apart)")
    return 0


def run_check(database, report):
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-python", "-exit", CHECK, "--db", database,
                             "--out", report], capture_output=True, text=True)
    if result.returncode not in (0, 1) or not os.path.exists(report):
        raise RuntimeError(f"the check could not run on {database}: {result.stderr.strip()}")
    text = open(report).read()
    counts = {}
    for key in ("allowed", "not allowed"):
        match = re.search(rf"^  {key},.*: (\d+)$", text, re.M)
        if match is None:
            raise RuntimeError(f"no '{key}' count in {report}")
        counts[key] = int(match.group(1))
    section = text.split("joins not allowed\n", 1)[1].split("\njoins allowed\n", 1)[0]
    names = [line.split(":")[0].strip() for line in section.splitlines() if line.strip()]
    return result.returncode, counts, names


def verify(arguments):
    base_status, base, _ = run_check(arguments.db, arguments.out + ".original.rpt")
    status, counts, names = run_check(arguments.out, arguments.out + ".rpt")
    net = open(arguments.out + ".net").read().strip()
    faults = []
    if status != 1:
        faults.append(f"exit {status}, expected 1")
    if counts["not allowed"] != base["not allowed"] + 1:
        faults.append(f"not allowed {counts['not allowed']}, expected {base['not allowed']} + 1")
    if net not in names:
        faults.append(f"{net} not listed among the joins not allowed")
    if counts["allowed"] > base["allowed"]:
        faults.append(f"allowed {counts['allowed']}, more than the original's {base['allowed']}")
    print(f"trunk_joins_bad: original exit {base_status}, {base}; copy exit {status}, {counts}")
    if faults:
        print("trunk_joins_bad: FAIL " + "; ".join(faults))
        return 1
    print(f"trunk_joins_bad: PASS, the copy's join on {net} fails the check")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("step", choices=("generate", "verify"))
    parser.add_argument("--db", required=True, help="routed database")
    parser.add_argument("--out", required=True, help="bad copy")
    arguments = parser.parse_args()
    try:
        return generate(arguments) if arguments.step == "generate" else verify(arguments)
    except Exception as error:
        print(f"trunk_joins_bad: ERROR {type(error).__name__}: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
