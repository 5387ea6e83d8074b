"""Report and check the spare cell modules of a placed or routed glc database.

Run with: openroad -no_init -no_splash -python -exit scripts/spare_check.py [--db DB] [--out REPORT]
    [--limit UM] [--allow-used | --used FILE] [--shapes FILE]
--allow-used is for the result of a metal-only ECO: a spare whose output drives
a net is listed as in use, and its inputs and clock are not held to the tie.
--used FILE is for a released layout: the record of spares that released changes
took (eco/spares_used.txt, CHANGE SPARE a line). A listed spare must drive a net and
is listed as in use; every other spare is held to the tie as without an ECO.
--shapes also writes the boxes that layout_picture.py draws, one per line in um:
  die X0 Y0 X1 Y1
  limit UM
  macro X0 Y0 X1 Y1 NAME
  spare X0 Y0 X1 Y1 MODULE KIND
It is written whenever the check reaches a verdict, PASS or FAIL.
Exit status 0 when no fault is found, 1 when any is, 2 when the database is
missing, cannot be read or is not placed.
"""

import argparse
import math
import os
import re
import sys
import time

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build", "flow", "results", "asap7", "glc", "base")

CLOCK_PORTS = ("core_clk", "ring_clk")
LIMIT = 20.0
STRETCH = 20.0
LISTED = 20
TRACE_DEPTH = 64

# kinds of a module and their masters (cell name ahead of _ASAP7_75t_)
KINDS = {
    "dff": "SDFHx1",
    "nand2": "NAND2x1",
    "nor2": "NOR2x1",
    "inv0": "INVx1",
    "inv1": "INVx1",
    "buf": "BUFx2",
    "aoi21": "AOI21x1",
    "oai21": "OAI21x1",
    "ao22": "AO22x1",
    "xor2": "XOR2x1",
    "hb": "HB4xp67",
    "tie": "TIELOx1",
}
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+)$")
MASTER_NAME = re.compile(r"^(.*)_ASAP7_75t_([A-Z]+)$")
REGISTER_PREFIXES = ("SDFH", "DFF")
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                 "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT")
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
TIE_TYPES = ("CORE_TIEHIGH", "CORE_TIELOW")

FAULTS = (
    "no spare cells",
    "name outside the convention",
    "kind missing",
    "master not of its kind",
    "SLVT master",
    "input not tied",
    "flop clock not tied",
    "output connected",
    "recorded spare not in use",
    "no dont_touch",
    "supply pin unconnected",
    "register beyond limit",
    "macro pins beyond limit",
)


class InputError(Exception):
    pass


def load_database(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise InputError(f"database {path} is missing or unreadable")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        raise InputError(f"database {path} cannot be read: {error}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise InputError(f"database {path} holds no block")
    return database, chip.getBlock()


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]


def driver(net):
    for iterm in net.getITerms():
        if iterm.getMTerm().getIoType() == "OUTPUT":
            return iterm
    return None


def is_tie(master):
    return master.getType() in TIE_TYPES or master.getName().startswith(("TIELO", "TIEHI"))


def tie_driver(net):
    """The tie instance driving the net, or None."""
    if net is None:
        return None
    source = driver(net)
    if source is None or not is_tie(source.getInst().getMaster()):
        return None
    return source.getInst()


def net_loads(net, own):
    return [iterm for iterm in net.getITerms() if iterm.getId() != own.getId()] + list(net.getBTerms())


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def microns(value, dbu):
    return f"{value / dbu:.2f}"


def point_text(point, dbu):
    return f"({microns(point[0], dbu)} {microns(point[1], dbu)})"


# clock domain of a register
# The CLK net is traced back through buffers, inverters and clock gates to the
# port that sources it, as the scan stitch does.
def clock_source(iterm, cache):
    visited = []
    source = ""
    for _ in range(TRACE_DEPTH):
        net = iterm.getNet() if iterm is not None else None
        if net is None:
            break
        name = net.getName()
        if name in cache:
            source = cache[name]
            break
        visited.append(name)
        ports = list(net.getBTerms())
        if ports:
            source = ports[0].getName()
            break
        output = driver(net)
        if output is None:
            break
        inst = output.getInst()
        iterm = inst.findITerm("CLK") or inst.findITerm("A")
    for name in visited:
        cache[name] = source
    return source or "none"


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


# spares and modules
def read_spares(block):
    modules = {}
    outside = []
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if match is None or match.group(2) not in KINDS:
            outside.append(inst)
            continue
        modules.setdefault(int(match.group(1)), {})[match.group(2)] = inst
    return modules, outside


def check_cells(modules, allow_used, faults, recorded=None):
    used = []
    tie_nets = {}
    for index in sorted(modules):
        cells = modules[index]
        for kind in KINDS:
            if kind not in cells:
                faults["kind missing"].append(f"spare_{index}_{kind}, module {index} has no {kind}")
        for kind, inst in sorted(cells.items()):
            name = inst.getName()
            master = inst.getMaster().getName()
            match = MASTER_NAME.match(master)
            if match is None or match.group(1) != KINDS[kind]:
                faults["master not of its kind"].append(f"{name} is {master}, expected {KINDS[kind]}")
            if match is not None and match.group(2) == "SL":
                faults["SLVT master"].append(f"{name} is {master}")
            if not inst.isDoNotTouch():
                faults["no dont_touch"].append(f"instance {name}")
            for iterm in inst.getITerms():
                if iterm.getMTerm().getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
                    faults["supply pin unconnected"].append(f"{name}/{iterm.getMTerm().getName()}")

            pins = signal_iterms(inst)
            outputs = [iterm for iterm in pins if iterm.getMTerm().getIoType() == "OUTPUT"]
            inputs = [iterm for iterm in pins if iterm.getMTerm().getIoType() == "INPUT"]
            if kind == "tie":
                for iterm in outputs:
                    if iterm.getNet() is not None:
                        tie_nets[iterm.getNet().getName()] = iterm.getNet()
                continue

            driving = []
            for iterm in outputs:
                net = iterm.getNet()
                if net is not None and net_loads(net, iterm):
                    driving.append((iterm.getMTerm().getName(), net.getName(), len(net_loads(net, iterm))))
            if recorded is not None and name in recorded and not driving:
                faults["recorded spare not in use"].append(f"{name} drives no net")
            if driving and (allow_used or (recorded is not None and name in recorded)):
                used.append((name, master, driving))
                continue
            for pin, net_name, loads in driving:
                faults["output connected"].append(f"{name}/{pin} drives net {net_name} ({plural(loads, 'load')})")

            for iterm in inputs:
                pin = iterm.getMTerm().getName()
                net = iterm.getNet()
                tie = tie_driver(net)
                if tie is not None:
                    tie_nets[net.getName()] = net
                    continue
                if net is None:
                    where = "unconnected"
                else:
                    source = driver(net)
                    where = f"on net {net.getName()} driven by " + (
                        f"{source.getInst().getName()} ({source.getInst().getMaster().getName()})"
                        if source is not None else ("a port" if net.getBTerms() else "nothing"))
                fault = "flop clock not tied" if kind == "dff" and pin == "CLK" else "input not tied"
                faults[fault].append(f"{name}/{pin} {where}")

    for name, net in sorted(tie_nets.items()):
        if not net.isDoNotTouch():
            faults["no dont_touch"].append(f"tie net {name}")
    return used, len(tie_nets)


# registers and their nearest spare flop
def check_registers(block, modules, limit, faults, cache):
    flops = [(index, centre(cells["dff"])) for index, cells in modules.items() if "dff" in cells]
    registers = []
    for inst in block.getInsts():
        if inst.getName().startswith("spare_") or not inst.getMaster().getName().startswith(REGISTER_PREFIXES):
            continue
        point = centre(inst)
        nearest = min(((distance(point, flop), index) for index, flop in flops), default=(None, None))
        registers.append((inst, clock_source(inst.findITerm("CLK"), cache), point) + nearest)
    if not registers:
        raise InputError("database has no register (SDFH* or DFF* master)")
    for inst, domain, point, reach, index in registers:
        if reach is None:
            faults["register beyond limit"].append(f"{inst.getName()}, no spare flop")
        elif reach > limit:
            faults["register beyond limit"].append(f"{inst.getName()} {reach / block.getDbUnitsPerMicron():.2f} um "
                                                   f"from spare_{index}_dff")
    return registers


# macro pin groups and their nearest module
def pin_groups(block, dbu, cache):
    stretch = round(STRETCH * dbu)
    groups = {}
    domains = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        clocks = [iterm for iterm in inst.getITerms() if iterm.getMTerm().getSigType() == "CLOCK"]
        domains[inst.getName()] = clock_source(clocks[0], cache) if clocks else "none"
        box = inst.getBBox()
        for iterm in signal_iterms(inst):
            if iterm.getNet() is None:
                continue
            pin = iterm.getBBox()
            x, y = (pin.xMin() + pin.xMax()) // 2, (pin.yMin() + pin.yMax()) // 2
            side = min((x - box.xMin(), "west"), (box.xMax() - x, "east"),
                       (y - box.yMin(), "south"), (box.yMax() - y, "north"))[1]
            along = y - box.yMin() if side in ("west", "east") else x - box.xMin()
            key = (inst.getName(), side, along // stretch)
            groups.setdefault(key, []).append((pin.xMin(), pin.yMin(), pin.xMax(), pin.yMax()))
    result = []
    for (name, side, step), boxes in sorted(groups.items()):
        outline = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes),
                   max(b[3] for b in boxes))
        middle = ((outline[0] + outline[2]) // 2, (outline[1] + outline[3]) // 2)
        axis = "y" if side in ("west", "east") else "x"
        low, high = (outline[1], outline[3]) if axis == "y" else (outline[0], outline[2])
        result.append((name, side, f"{axis} {microns(low, dbu)} to {microns(high, dbu)}", len(boxes), middle,
                       domains[name]))
    return result


def module_centre(cells):
    boxes = [inst.getBBox() for inst in cells.values()]
    return ((min(b.xMin() for b in boxes) + max(b.xMax() for b in boxes)) // 2,
            (min(b.yMin() for b in boxes) + max(b.yMax() for b in boxes)) // 2)


# boxes for the picture
def write_shapes(path, block, modules, limit, used=()):
    dbu = block.getDbUnitsPerMicron()

    def box_text(box):
        return " ".join(f"{value / dbu:.4f}" for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    lines = [f"die {box_text(block.getDieArea())}", f"limit {limit:g}"]
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
    for inst in macros:
        lines.append(f"macro {box_text(inst.getBBox())} {inst.getName()}")
    for index in sorted(modules):
        for kind in KINDS:
            if kind in modules[index]:
                inst = modules[index][kind]
                lines.append(f"spare {box_text(inst.getBBox())} {index} {kind}"
                             + (" used" if inst.getName() in used else ""))
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(macros)


def main():
    parser = argparse.ArgumentParser(description="spare cell modules of the block")
    parser.add_argument("--db", default=os.path.join(RESULTS, "6_final.odb"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "spares", "spares.rpt"))
    parser.add_argument("--limit", type=float, default=LIMIT, help="distance limit in um")
    choice = parser.add_mutually_exclusive_group()
    choice.add_argument("--allow-used", action="store_true", help="list spares that drive a net as in use")
    choice.add_argument("--used", help="record of the spares that released changes took")
    parser.add_argument("--shapes", help="also write the die, macro and spare boxes for the picture")
    arguments = parser.parse_args()

    start = time.time()
    faults = {name: [] for name in FAULTS}
    try:
        database, block = load_database(arguments.db)
        dbu = block.getDbUnitsPerMicron()
        limit = arguments.limit * dbu
        for port in CLOCK_PORTS:
            if block.findBTerm(port) is None:
                raise InputError(f"database has no clock port {port}")
        unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
        if unplaced:
            raise InputError(f"database is not placed: {len(unplaced)} instances unplaced ({unplaced[0]} first)")
        modules, outside = read_spares(block)
        cache = {}
        registers = check_registers(block, modules, limit, faults, cache)
        groups = pin_groups(block, dbu, cache)
    except InputError as error:
        print(f"spare_check: ERROR {error}", file=sys.stderr)
        return 2

    # instances counted for the share
    counted = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() not in PHYSICAL_ONLY and not master.getName().startswith(PHYSICAL_PREFIXES):
            counted += 1
    spares = sum(len(cells) for cells in modules.values())

    if not modules:
        faults["no spare cells"].append(f"no instance named spare_<k>_<kind> among {counted} counted instances")
    for inst in outside:
        faults["name outside the convention"].append(f"{inst.getName()} ({inst.getMaster().getName()})")
    recorded = None
    if arguments.used:
        if not os.path.isfile(arguments.used):
            print(f"spare_check: ERROR no record of used spares at {arguments.used}", file=sys.stderr)
            return 2
        recorded = set()
        for line in open(arguments.used):
            words = line.split("#")[0].split()
            if len(words) == 2:
                recorded.add(words[1])
            elif words:
                print(f"spare_check: ERROR {arguments.used}: not 'CHANGE SPARE': {line.strip()}", file=sys.stderr)
                return 2
    used, tie_net_count = check_cells(modules, arguments.allow_used, faults, recorded)

    centres = {index: module_centre(cells) for index, cells in modules.items()}
    served = {index: {} for index in modules}
    for inst, domain, point, reach, index in registers:
        if index is not None:
            served[index][domain] = served[index].get(domain, 0) + 1
    reaches = [r[3] for r in registers if r[3] is not None]

    measured_groups = []
    macro_served = {index: {} for index in modules}
    for name, side, span, count, middle, domain in groups:
        reach, index = min(((distance(middle, point), index) for index, point in centres.items()),
                           default=(None, None))
        measured_groups.append((reach, name, side, span, count, middle, index))
        if index is not None:
            macro_served[index][domain] = macro_served[index].get(domain, 0) + 1
        if reach is None or reach > limit:
            faults["macro pins beyond limit"].append(f"{name} {side} edge, pins at {span} um" + (
                f", {microns(reach, dbu)} um from module {index}" if reach is not None else ", no module"))
    measured_groups.sort(key=lambda g: -1 if g[0] is None else g[0], reverse=True)

    # report
    lines = [
        f"spare cells of block {block.getName()}",
        "",
        "inputs",
        f"  database   {os.path.abspath(arguments.db)}",
        f"  limit      {arguments.limit:g} um",
        f"  used spares {'listed as in use (--allow-used)' if arguments.allow_used else 'are faults'}",
        "",
        "rules as applied",
        f"  spare cell: an instance named spare_<k>_<kind>, module k, kinds {' '.join(KINDS)}",
        "  inputs of a spare not in use, its flop's CLK included, must be on a net driven by a tie cell, and its "
        "outputs drive nothing",
        "  every spare instance and every tie net that holds spare inputs must be dont_touch, and every supply "
        "pin of a spare must be on a net",
        "  instances counted for the share: every one but taps, fill, decap and end caps (macros and tie cells "
        f"count), {counted}",
        f"  registers: {'* and '.join(REGISTER_PREFIXES)}* masters not named spare_, {len(registers)}; clock domain "
        "traced from CLK through buffers, inverters and clock gates to a port",
        "  register distance: straight-line distance from the register's centre to the centre of the nearest "
        "spare flop",
        f"  macro pin groups: signal pins with a net, by macro edge and {STRETCH:g} um stretch along it; straight-line "
        "distance from the group's midpoint to the nearest module centre (middle of the bounding box of its cells)",
        "  module domain: the domain of the registers whose nearest spare flop is the module's; for a module "
        "that is no register's nearest, that of the macros whose pin groups it is nearest to, else that of the "
        "nearest register",
        "",
    ]

    domain_names = sorted({r[1] for r in registers})
    lines.append("summary")
    lines.append(f"  modules                  {len(modules)}")
    lines.append(f"  spare cells              {spares} ({100.0 * spares / counted:.2f}% of {counted} counted "
                 f"instances), {tie_net_count} tie nets")
    lines.append(f"  registers                {len(registers)} (" +
                 ", ".join(f"{d} {sum(1 for r in registers if r[1] == d)}" for d in domain_names) + ")")
    if reaches:
        lines.append(f"  register distance        max {microns(max(reaches), dbu)} um, mean "
                     f"{microns(sum(reaches) / len(reaches), dbu)} um, 95th percentile "
                     f"{microns(percentile(reaches, 0.95), dbu)} um, beyond {arguments.limit:g} um "
                     f"{len(faults['register beyond limit'])}")
    else:
        lines.append("  register distance        not measured, the database has no spare flop")
    group_reaches = [g[0] for g in measured_groups if g[0] is not None]
    if group_reaches:
        lines.append(f"  macro pin groups         {len(measured_groups)}, worst {microns(max(group_reaches), dbu)} um, "
                     f"beyond {arguments.limit:g} um {len(faults['macro pins beyond limit'])}")
    else:
        lines.append(f"  macro pin groups         {len(measured_groups)}, not measured, the database has no module")
    if arguments.allow_used or arguments.used:
        lines.append(f"  spares in use            {len(used)}")
    lines.append("")

    lines.append("faults")
    for name in FAULTS:
        lines.append(f"  {name:30s} {len(faults[name])}")
    lines.append("")

    lines.append("modules")
    lines.append(f"  {'index':>5s}  {'centre (um)':18s}  {'domain':10s}  {'registers served':32s}  kinds")
    for index in sorted(modules):
        present = [kind for kind in KINDS if kind in modules[index]]
        missing = [kind for kind in KINDS if kind not in modules[index]]
        kinds = "all" if not missing else " ".join(present) + " (missing " + " ".join(missing) + ")"
        counts = served[index]
        groups_served = macro_served[index]
        if counts:
            domain = max(counts, key=counts.get)
            share = ", ".join(f"{d} {c}" for d, c in sorted(counts.items()))
        elif groups_served:
            domain = max(groups_served, key=groups_served.get)
            share = f"0, nearest to {plural(sum(groups_served.values()), 'macro pin group')}"
        else:
            nearest = min(registers, key=lambda r: distance(r[2], centres[index]))
            domain = nearest[1]
            share = "0, domain of nearest register"
        lines.append(f"  {index:5d}  {point_text(centres[index], dbu):18s}  {domain:10s}  {share:32s}  {kinds}")
    lines.append("")

    lines.append(f"registers farthest from a spare flop ({LISTED} worst)")
    worst = sorted((r for r in registers if r[3] is not None), key=lambda r: r[3], reverse=True)[:LISTED]
    for inst, domain, point, reach, index in worst:
        lines.append(f"  {microns(reach, dbu):>8s} um  {inst.getName()} ({domain}) at {point_text(point, dbu)}, "
                     f"spare_{index}_dff")
    lines.append("")

    lines.append(f"macro pin groups farthest from a module ({LISTED} worst)")
    for reach, name, side, span, count, middle, index in measured_groups[:LISTED]:
        where = f"{microns(reach, dbu):>8s} um" if reach is not None else "    none"
        lines.append(f"  {where}  {name} {side} edge, {count} pins at {span} um, midpoint "
                     f"{point_text(middle, dbu)}" + (f", module {index}" if index is not None else ""))
    lines.append("")

    if arguments.allow_used or arguments.used:
        lines.append("spares in use")
        if not used:
            lines.append("  none")
        for name, master, driving in used:
            lines.append(f"  {name} ({master}) " + ", ".join(f"{pin} drives {net} ({plural(loads, 'load')})"
                                                            for pin, net, loads in driving))
        lines.append("")

    for name in FAULTS:
        if not faults[name]:
            continue
        shown = faults[name][:LISTED]
        lines.append(f"{name} ({len(faults[name])}" + (f", first {LISTED} listed)" if len(faults[name]) > LISTED
                                                        else ")"))
        lines += [f"  {item}" for item in shown]
        lines.append("")

    failed = [name for name in FAULTS if faults[name]]
    verdict = "FAIL" if failed else "PASS"
    lines.append(f"result {verdict} in {time.time() - start:.0f} s")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if arguments.shapes:
        macros = write_shapes(arguments.shapes, block, modules, arguments.limit, {name for name, _, _ in used})

    print(f"spare_check: {len(modules)} modules, {spares} spare cells, {100.0 * spares / counted:.2f}% of "
          f"{counted} instances")
    if reaches:
        print(f"spare_check: register to spare flop max {microns(max(reaches), dbu)} mean "
              f"{microns(sum(reaches) / len(reaches), dbu)} p95 {microns(percentile(reaches, 0.95), dbu)} um, "
              f"{len(faults['register beyond limit'])} of {len(registers)} beyond {arguments.limit:g} um")
    if group_reaches:
        print(f"spare_check: macro pin group to module worst {microns(max(group_reaches), dbu)} um, "
              f"{len(faults['macro pins beyond limit'])} of {len(measured_groups)} beyond {arguments.limit:g} um")
    if arguments.allow_used or arguments.used:
        print(f"spare_check: {len(used)} spares in use")
    for name in failed:
        print(f"spare_check: fault {name} {len(faults[name])}")
    print(f"spare_check: {verdict}, report {arguments.out}")
    if arguments.shapes:
        print(f"spare_check: die, {plural(macros, 'macro')} and {plural(spares, 'spare cell')} written to "
              f"{arguments.shapes}")
    return 1 if failed else 0


# guarded run
# A damaged database aborts the reader inside OpenROAD instead of raising, so
# the check runs in a child process and an abnormal end is reported as an
# unreadable input.
def guarded():
    sys.stdout.flush()
    child = os.fork()
    if child == 0:
        try:
            status = main()
        except Exception as error:
            print(f"spare_check: ERROR {type(error).__name__}: {error}", file=sys.stderr)
            status = 2
        sys.stdout.flush()
        sys.stderr.flush()
        os._exit(status)
    _, status = os.waitpid(child, 0)
    if os.WIFEXITED(status) and os.WEXITSTATUS(status) in (0, 1, 2):
        return os.WEXITSTATUS(status)
    print("spare_check: ERROR the check ended abnormally, the database is damaged or unreadable", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(guarded())
