"""Bad copies of a routed glc database and abstract for the rule check.

generate (under openroad -python) writes one copy per rule, each with one
fault added to the given database or abstract. verify (plain python3) runs the
rule check on the original and on every copy, and fails unless each copy
raises its own count and leaves the others as they were.
"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "rule_check.py")
RESULTS = os.path.join(ROOT, "build", "flow", "results", "asap7", "glc", "base")
sys.path.insert(0, os.path.join(ROOT, "scripts"))

COUNTS = ("trunk segments off M6/M7", "padding violations", "shapes on reserved tracks",
          "abstract OBS on reserved tracks")

# case, copy written, counts raised
CASES = (
    ("trunk_m3", "trunk_m3.odb", {"trunk segments off M6/M7": 1}),
    ("trunk_m3_fixed", "trunk_m3_fixed.odb", {"trunk segments off M6/M7": 1}),
    ("trunk_m3_special", "trunk_m3_special.odb", {"trunk segments off M6/M7": 1}),
    ("padding", "padding.odb", {"padding violations": None}),
    ("wide_m6", "wide_m6.odb", {"shapes on reserved tracks": 1}),
    ("abstract_m7", "abstract_m7.lef", {"shapes on reserved tracks": 1, "abstract OBS on reserved tracks": 1}),
)


def load(path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def pin_boxes(net):
    boxes = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
    return [(b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in boxes]


def far_from(box, boxes, distance):
    return all(box[2] + distance <= b[0] or b[2] + distance <= box[0] or
               box[3] + distance <= b[1] or b[3] + distance <= box[1] for b in boxes)


# trunk net with a stray M3 wire
# The wire is written as routed or fixed wiring of the net, or as special
# wiring, so that no form of the wire escapes the count.
def add_trunk_wire(path, out, form="ROUTED"):
    import odb
    import rule_check
    database, block = load(path)
    tech = database.getTech()
    trunks, _ = rule_check.trunk_nets(block)
    routed = [name for name in trunks if block.findNet(name).getWire() is not None]
    net = block.findNet((routed or trunks)[0])
    layer = tech.findLayer("M3")
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    columns = block.findTrackGrid(layer).getGridX()
    length = 2 * dbu
    y = die.yMin() + (die.dy() - length) // 2
    pins = pin_boxes(net)
    for step in range(len(columns)):
        x = columns[(len(columns) // 2 + step * 97) % len(columns)]
        if far_from((x, y, x, y + length), pins, 2 * dbu):
            break
    else:
        raise RuntimeError(f"no place for a stray wire on {net.getName()}")
    if form == "SPECIAL":
        half = layer.getWidth() // 2
        swire = odb.dbSWire_create(net, "ROUTED")
        odb.dbSBox_create(swire, layer, x - half, y, x + half, y + length, "NONE")
    else:
        wire = net.getWire() or odb.dbWire_create(net)
        encoder = odb.dbWireEncoder()
        encoder.append(wire)
        encoder.newPath(layer, form)
        encoder.addPoint(x, y)
        encoder.addPoint(x, y + length)
        encoder.end()
    odb.write_db(database, out)
    return f"{net.getName()}: {form.lower()} M3 wire at x {x / dbu:.3f} um, y {y / dbu:.3f} to " \
           f"{(y + length) / dbu:.3f} um"


# cell abutting a padded cell
def abut_padded(path, out):
    import odb
    import rule_check
    database, block = load(path)
    padded = rule_check.padded_masters(database)
    trunks = set(rule_check.trunk_nets(block)[0])
    insts = [i for i in block.getInsts() if i.isPlaced() and not i.getMaster().isBlock()]
    target = next(i for i in insts if i.getMaster().getName() in padded)

    def movable(inst):
        master = inst.getMaster()
        nets = [t.getNet() for t in inst.getITerms() if t.getNet() is not None and not t.getNet().isSpecial()]
        return (inst is not target and master.getName() not in padded and not rule_check.is_fill(master)
                and not any(n.getName() in trunks for n in nets))

    taps = [i for i in insts if i.getMaster().getType() == "CORE_WELLTAP" and movable(i)]
    mover = taps[0] if taps else next(i for i in insts if movable(i))
    box = target.getBBox()
    status = mover.getPlacementStatus()
    mover.setPlacementStatus("PLACED")
    mover.setOrient(target.getOrient())
    mover.setLocation(box.xMax(), box.yMin())
    mover.setPlacementStatus(status)
    odb.write_db(database, out)
    dbu = block.getDbUnitsPerMicron()
    return f"{mover.getName()} moved to abut {target.getName()} at x {box.xMax() / dbu:.3f} um, y {box.yMin() / dbu:.3f} um"


# wide strap beside a reserved M6 track
def add_wide_strap(path, out):
    import odb
    database, block = load(path)
    tech = database.getTech()
    layer = tech.findLayer("M6")
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    tracks = block.findTrackGrid(layer).getGridY()
    pitch = layer.getPitch()
    reserved = [t for t in tracks if (t - tracks[0]) // pitch % 4 == 0]
    track = reserved[len(reserved) // 2]
    centre = track + pitch
    half = round(0.072 * dbu) // 2
    power = next(n for n in block.getNets() if n.getSigType() == "POWER")
    swire = odb.dbSWire_create(power, "ROUTED")
    x = (die.xMin() + die.xMax()) // 2
    odb.dbSBox_create(swire, layer, x, centre - half, x + 2 * dbu, centre + half, "STRIPE")
    odb.write_db(database, out)
    return f"{power.getName()}: 0.072 um M6 strap centred at y {centre / dbu:.3f} um, next to the reserved track " \
           f"at {track / dbu:.3f} um"


# abstract obstruction over a reserved M7 track
def add_abstract_obs(path, out, database_path):
    database, block = load(database_path)
    layer = database.getTech().findLayer("M7")
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    tracks = block.findTrackGrid(layer).getGridX()
    track = tracks[(len(tracks) // 8) * 4]
    left = (track - die.xMin() - layer.getWidth() // 2) / dbu
    right = (track - die.xMin() + layer.getWidth() // 2) / dbu
    rect = f"    LAYER M7 ;\n     RECT  {left:.3f} 10 {right:.3f} 20 ;\n"
    with open(path) as handle:
        text = handle.read()
    macro = re.search(rf"^MACRO {re.escape(block.getName())}\s*$", text, re.M)
    end = re.search(rf"^END {re.escape(block.getName())}\s*$", text[macro.end():], re.M)
    body = text[macro.end():macro.end() + end.start()]
    obs = re.search(r"^\s*OBS\s*$", body, re.M)
    if obs:
        at = macro.end() + obs.end() + 1
        text = text[:at] + rect + text[at:]
    else:
        at = macro.end() + end.start()
        text = text[:at] + "  OBS\n" + rect + "  END\n" + text[at:]
    with open(out, "w") as handle:
        handle.write(text)
    return f"M7 obstruction over the reserved track at x {track / dbu:.3f} um"


def generate(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    paths = {name: os.path.join(arguments.out, copy) for name, copy, _ in CASES}
    notes = [
        add_trunk_wire(arguments.db, paths["trunk_m3"]),
        add_trunk_wire(arguments.db, paths["trunk_m3_fixed"], "FIXED"),
        add_trunk_wire(arguments.db, paths["trunk_m3_special"], "SPECIAL"),
        abut_padded(arguments.db, paths["padding"]),
        add_wide_strap(arguments.db, paths["wide_m6"]),
        add_abstract_obs(arguments.lef, paths["abstract_m7"], arguments.db),
    ]
    for (name, _, _), note in zip(CASES, notes):
        print(f"rule_check_bad: {name}: {note}")
    return 0


# verification of the copies
def run_check(database, lef, report):
    command = ["openroad", "-no_init", "-no_splash", "-python", "-exit", CHECK,
               "--db", database, "--lef", lef, "--out", report]
    result = subprocess.run(command, capture_output=True, text=True)
    counts = {}
    for label in COUNTS:
        match = re.search(rf"^rule_check: {re.escape(label)} (\d+)$", result.stdout, re.M)
        if match:
            counts[label] = int(match.group(1))
    return result.returncode, counts, result.stderr.strip()


def verify(arguments):
    base_status, base, error = run_check(arguments.db, arguments.lef, os.path.join(arguments.out, "base.rpt"))
    print(f"rule_check_bad: base exit {base_status}, " + ", ".join(f"{k} {v}" for k, v in base.items()))
    if base_status not in (0, 1) or len(base) != len(COUNTS):
        print(f"rule_check_bad: FAIL the check does not run on the original: {error}")
        return 1
    failures = 0
    for name, copy, raised in CASES:
        path = os.path.join(arguments.out, copy)
        database = path if path.endswith(".odb") else arguments.db
        lef = path if path.endswith(".lef") else arguments.lef
        status, counts, error = run_check(database, lef, os.path.join(arguments.out, name + ".rpt"))
        faults = []
        if status != 1:
            faults.append(f"exit {status} {error}")
        for label in COUNTS:
            got = counts.get(label)
            if label in raised:
                step = raised[label]
                if got is None or got <= base[label] or (step is not None and got != base[label] + step):
                    faults.append(f"{label} {got}, expected {base[label]} + {step or 'some'}")
            elif got != base[label]:
                faults.append(f"{label} {got}, expected {base[label]}")
        verdict = "FAIL " + "; ".join(faults) if faults else "caught"
        print(f"rule_check_bad: {name}: exit {status}, " + ", ".join(f"{counts.get(k)}" for k in COUNTS)
              + f": {verdict}")
        failures += bool(faults)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("generate", "verify"))
    parser.add_argument("--db", default=os.path.join(RESULTS, "6_final.odb"))
    parser.add_argument("--lef", default=os.path.join(ROOT, "build", "views", "glc.lef"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "rule_check", "cases"))
    arguments = parser.parse_args()
    for path in (arguments.db, arguments.lef):
        if not os.path.isfile(path):
            print(f"rule_check_bad: ERROR {path} is missing", file=sys.stderr)
            return 2
    return generate(arguments) if arguments.action == "generate" else verify(arguments)


if __name__ == "__main__":
    sys.exit(main())
