"""Bad copies of a glc database with spare cells for the spare check.

generate (under openroad -python) writes one copy per fault into the --out
folder, each changed in the first module that has every kind. verify (plain
python3) runs the check on the original and on every copy, and fails unless
each copy exits 1 with its own fault count raised by one, its instance named
under that fault, and no other count above the original's. The copy whose
spare output drives a functional pin is also checked with --allow-used, which
must list that spare as in use and raise no count.
"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "spare_check.py")
SLVT_LEF = "asap7sc7p5t_28_SL_1x_220121a.lef"

# case, fault raised, kind changed (None: every spare removed)
CASES = (
    ("floating", "input not tied", "nand2"),
    ("dont_touch", "no dont_touch", "xor2"),
    ("no_nand2", "kind missing", "nand2"),
    ("output", "output connected", "buf"),
    ("flop_clock", "flop clock not tied", "dff"),
    ("slvt", "SLVT master", "inv1"),
    ("supply", "supply pin unconnected", "nor2"),
    ("none", "no spare cells", None),
)


def load(path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def first_module(block):
    kinds = ("dff", "nand2", "nor2", "inv0", "inv1", "buf", "aoi21", "oai21", "ao22", "xor2", "tie")
    found = {}
    for inst in block.getInsts():
        match = re.match(r"^spare_(\d+)_([a-z0-9]+)$", inst.getName())
        if match:
            found.setdefault(int(match.group(1)), set()).add(match.group(2))
    complete = sorted(index for index, present in found.items() if present >= set(kinds))
    if not complete:
        raise RuntimeError("the database has no spare module with every kind")
    return complete[0]


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def nearest(block, point, accept):
    best = None
    for inst in block.getInsts():
        if inst.getName().startswith("spare_") or not accept(inst):
            continue
        x, y = centre(inst)
        reach = abs(x - point[0]) + abs(y - point[1])
        if best is None or reach < best[0]:
            best = (reach, inst)
    if best is None:
        raise RuntimeError("no functional instance to take a spare's pin")
    return best[1]


# The reader aborts on a pin change of a dont_touch instance or net, so the
# flags are cleared for the change and set again after it.
def change(case, block, database, spare):
    nets = {iterm.getNet() for iterm in spare.getITerms() if iterm.getNet() is not None}
    held = [net for net in nets if net.isDoNotTouch()]
    for item in [spare] + held:
        item.setDoNotTouch(False)
    note = apply_change(case, block, database, spare)
    for net in held:
        net.setDoNotTouch(True)
    if case not in ("dont_touch", "no_nand2"):
        spare.setDoNotTouch(True)
    return note


def apply_change(case, block, database, spare):
    import odb
    if case == "floating":
        spare.findITerm("A").disconnect()
        return f"{spare.getName()}/A disconnected from its tie net"
    if case == "dont_touch":
        return f"dont_touch cleared on {spare.getName()}"
    if case == "no_nand2":
        name = spare.getName()
        odb.dbInst_destroy(spare)
        return f"{name} removed"
    # a register's D is taken, so that no clock path changes
    if case == "output":
        register = nearest(block, centre(spare), lambda inst: inst.getMaster().getName().startswith("SDFH")
                           and inst.findITerm("D").getNet() is not None)
        pin = register.findITerm("D")
        pin.disconnect()
        net = odb.dbNet_create(block, "eco_case_load")
        pin.connect(net)
        spare.findITerm("Y").connect(net)
        return f"{spare.getName()}/Y drives {register.getName()}/D on a new net"
    if case == "flop_clock":
        register = nearest(block, centre(spare), lambda inst: inst.getMaster().getName().startswith("SDFH")
                           and inst.findITerm("CLK").getNet() is not None)
        clock = register.findITerm("CLK").getNet()
        pin = spare.findITerm("CLK")
        pin.disconnect()
        pin.connect(clock)
        return f"{spare.getName()}/CLK moved to {clock.getName()}, the clock net of {register.getName()}"
    if case == "slvt":
        target = re.sub(r"_ASAP7_75t_[A-Z]+$", "_ASAP7_75t_SL", spare.getMaster().getName())
        master = database.findMaster(target)
        if master is None:
            odb.read_lef(database, os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                "platforms", "asap7", "lef", SLVT_LEF))
            master = database.findMaster(target)
        if master is None or not spare.swapMaster(master):
            raise RuntimeError(f"{spare.getName()} cannot take {target}")
        return f"{spare.getName()} swapped to {target}"
    if case == "supply":
        if spare.findITerm("VDD").getNet() is None:
            raise RuntimeError(f"{spare.getName()}/VDD is unconnected in the original")
        spare.findITerm("VDD").disconnect()
        return f"{spare.getName()}/VDD disconnected"
    raise ValueError(case)


def remove_spares(block):
    import odb
    spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]
    nets = [net for net in block.getNets() if net.getName().startswith("spare_")]
    for item in spares + nets:
        item.setDoNotTouch(False)
    for inst in spares:
        odb.dbInst_destroy(inst)
    for net in nets:
        odb.dbNet_destroy(net)
    return f"{len(spares)} spare instances and {len(nets)} spare nets removed"


def generate(arguments):
    import odb
    os.makedirs(arguments.out, exist_ok=True)
    status = 0
    for case, _, kind in CASES:
        database, block = load(arguments.db)
        copy = os.path.join(arguments.out, f"{case}.odb")
        if kind is None:
            note = remove_spares(block)
            name = ""
        else:
            spare = block.findInst(f"spare_{first_module(block)}_{kind}")
            name = spare.getName()
            try:
                note = change(case, block, database, spare)
            except RuntimeError as error:
                print(f"spare_check_bad: {case}: not made, {error}")
                status = 1
                continue
        odb.write_db(database, copy)
        with open(copy + ".inst", "w") as handle:
            handle.write(name + "\n")
        print(f"spare_check_bad: {case}: {note}")
    return status


def run_check(database, report, options=()):
    command = ["openroad", "-no_init", "-no_splash", "-python", "-exit", CHECK, "--db", database, "--out", report]
    result = subprocess.run(command + list(options), capture_output=True, text=True)
    if result.returncode not in (0, 1) or not os.path.exists(report):
        raise RuntimeError(f"the check could not run on {database}: {result.stderr.strip()}")
    text = open(report).read()
    section = re.search(r"\nfaults\n(.*?)\n\n", text, re.S)
    if section is None:
        raise RuntimeError(f"no faults section in {report}")
    counts = {}
    for line in section.group(1).splitlines():
        match = re.match(r"^  (.+?)\s+(\d+)$", line)
        if match is None:
            raise RuntimeError(f"unreadable fault line in {report}: {line}")
        counts[match.group(1)] = int(match.group(2))
    return result.returncode, counts, text


def listed(text, fault):
    match = re.search(rf"\n{re.escape(fault)} \(\d+.*?\)\n(.*?)\n\n", text, re.S)
    return match.group(1) if match else ""


def verify(arguments):
    base_status, base, _ = run_check(arguments.db, os.path.join(arguments.out, "original.rpt"))
    raised = {name: count for name, count in base.items() if count}
    print(f"spare_check_bad: original exit {base_status}, faults {raised or 'none'}")
    faults = []
    for case, fault, kind in CASES:
        copy = os.path.join(arguments.out, f"{case}.odb")
        if not os.path.exists(copy):
            faults.append(f"{case}: no copy was made")
            continue
        status, counts, text = run_check(copy, copy + ".rpt")
        name = open(copy + ".inst").read().strip()
        changed = {key: (base.get(key), value) for key, value in counts.items() if value != base.get(key)}
        print(f"spare_check_bad: {case}: exit {status}, " +
              ", ".join(f"{key} {before} -> {after}" for key, (before, after) in changed.items()))
        if status != 1:
            faults.append(f"{case}: exit {status}, expected 1")
        if fault not in counts:
            faults.append(f"{case}: no '{fault}' count in the report")
            continue
        if kind is None:
            if counts[fault] != 1:
                faults.append(f"{case}: '{fault}' is {counts[fault]}, expected 1")
            continue
        if counts[fault] != base[fault] + 1:
            faults.append(f"{case}: '{fault}' is {counts[fault]}, expected {base[fault]} + 1")
        if name not in listed(text, fault):
            faults.append(f"{case}: {name} is not listed under '{fault}'")
        others = [key for key, (before, after) in changed.items() if key != fault and after > (before or 0)]
        if others:
            faults.append(f"{case}: other counts raised ({', '.join(others)})")

        # a spare in use is a fault only without --allow-used
        if case == "output":
            status, counts, text = run_check(copy, copy + ".allow_used.rpt", ["--allow-used"])
            in_use = text.split("\nspares in use\n", 1)[-1].split("\n\n", 1)[0] if "\nspares in use\n" in text else ""
            print(f"spare_check_bad: {case} with --allow-used: exit {status}, '{fault}' {counts.get(fault)}, "
                  f"{name} {'listed' if name in in_use else 'not listed'} as in use")
            if status != base_status or counts != base:
                faults.append(f"{case} with --allow-used: exit {status} or counts differ from the original's")
            if name not in in_use:
                faults.append(f"{case} with --allow-used: {name} is not listed as in use")
    if faults:
        print("spare_check_bad: FAIL " + "; ".join(faults))
        return 1
    print("spare_check_bad: PASS, each copy fails the check for its own fault")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("step", choices=("generate", "verify"))
    parser.add_argument("--db", required=True, help="database with spare cells")
    parser.add_argument("--out", required=True, help="folder of the bad copies")
    arguments = parser.parse_args()
    try:
        return generate(arguments) if arguments.step == "generate" else verify(arguments)
    except Exception as error:
        print(f"spare_check_bad: ERROR {type(error).__name__}: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
