"""Lay the ray-core spine across two glc instances placed from the LEF abstract.

Run with: openroad -no_init -no_splash -python -exit scripts/spine_check.py --lef LEF --out DIR
Every reserved M6 and M7 track over the instances gets a drawn minimum-width
wire, which the detailed router's own rule check must find clean, and a few
spine nets are then routed by the detailed router from pins at the die edges.
Exit status 0 when both are clean, 1 when not, 2 when the check cannot run.
"""

import argparse
import os
import re
import subprocess
import sys

import odb
from openroad import Design, Tech

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import rule_check  # noqa: E402

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
CELL_LEF = os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_R_1x_220121a.lef")
TRACKS = os.path.join(PLATFORM, "openRoad", "make_tracks.tcl")
SITE = "asap7sc7p5t"

# two instances side by side, abutted, inside a margin of free top area
MARGIN = 2.048
PIN_LENGTH = 0.128
GUIDE_REACH = 0.256
GCELL = 2.048
CROWDED = 3
OVERHANG = 1.024
LISTED = 20
SPINE_LAYERS = ("M6", "M7")


class CheckError(Exception):
    pass


# Errors inside evalTclString do not reach Python, so each command is caught in Tcl.
def tcl(design, command):
    status = design.evalTclString(f"catch {{{command}}} ::spine_message")
    if status != "0":
        raise CheckError(f"{command.split()[0]} failed: {design.evalTclString('set ::spine_message')}")


def build(arguments, design):
    for path in (TECH_LEF, CELL_LEF, TRACKS, arguments.lef):
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")
    tcl(design, f"read_lef {TECH_LEF}")
    tcl(design, f"read_lef {CELL_LEF}")
    tcl(design, f"read_lef {spine_layers_only(arguments.lef, arguments.out)}")
    database = design.getDb()
    master = database.findMaster(arguments.macro)
    if master is None:
        raise CheckError(f"{arguments.lef} has no macro {arguments.macro}")

    netlist = os.path.join(arguments.out, "spine_top.v")
    with open(netlist, "w") as handle:
        handle.write(f"module spine_top ();\n  {arguments.macro} west ();\n  {arguments.macro} east ();\nendmodule\n")
    tcl(design, f"read_verilog {netlist}")
    tcl(design, "link_design spine_top")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    margin = round(MARGIN * dbu)
    width, height = master.getWidth(), master.getHeight()
    die_x, die_y = 2 * width + 2 * margin, height + 2 * margin
    tcl(design, f"initialize_floorplan -die_area {{0 0 {die_x / dbu} {die_y / dbu}}} "
                f"-core_area {{0 0 {die_x / dbu} {die_y / dbu}}} -site {SITE}")
    tcl(design, f"source {TRACKS}")
    for name, x in (("west", margin), ("east", margin + width)):
        inst = block.findInst(name)
        inst.setOrient("R0")
        inst.setLocation(x, margin)
        inst.setPlacementStatus("FIRM")

    tech = database.getTech()
    tracks = rule_check.reserved_tracks(block, tech)
    for name, track in tracks.items():
        if margin % track["step"]:
            raise CheckError(f"the instances stand {margin % track['step']} dbu off the {name} reserved grid")

    # coarse routing cells keep the number of router workers small on the empty top
    grid = odb.dbGCellGrid_create(block)
    step = round(GCELL * dbu)
    grid.addGridPatternX(0, -(-die_x // step), step)
    grid.addGridPatternY(0, -(-die_y // step), step)

    span = {"M6": (margin, margin + height), "M7": (margin, margin + 2 * width)}
    return block, master, tracks, span, dbu


# every reserved track drawn over both instances
def drawn_spine(arguments, block, tracks, span, dbu):
    tech = block.getDataBase().getTech()
    overhang = round(OVERHANG * dbu)
    nets = []
    counts = {}
    for name, track in tracks.items():
        low, high = span[name]
        centres = [c for c in range(track["first"], track["last"] + 1, track["step"]) if low < c < high]
        counts[name] = len(centres)
        for centre in centres:
            net = odb.dbNet_create(block, f"drawn_{name.lower()}_{centre}")
            wire = odb.dbWire_create(net)
            encoder = odb.dbWireEncoder()
            encoder.begin(wire)
            encoder.newPath(tech.findLayer(name), "ROUTED")
            if track["axis"] == "y":
                encoder.addPoint(span["M7"][0] - overhang, centre)
                encoder.addPoint(span["M7"][1] + overhang, centre)
            else:
                encoder.addPoint(centre, span["M6"][0] - overhang)
                encoder.addPoint(centre, span["M6"][1] + overhang)
            encoder.end()
            nets.append(net)
    # The detailed router keeps the design it first reads, so the drawn spine
    # is checked in a session of its own and the routed trial follows here.
    drawn = os.path.join(arguments.out, "spine_drawn.odb")
    report = os.path.join(arguments.out, "spine_drawn_drc.rpt")
    for path in (drawn, report):
        if os.path.exists(path):
            os.remove(path)
    odb.write_db(block.getDataBase(), drawn)
    for net in nets:
        odb.dbNet_destroy(net)
    script = os.path.join(arguments.out, "spine_drawn.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {drawn}\nset_thread_count {arguments.threads}\n"
                     f"drt::check_drc -output_file {report}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], capture_output=True, text=True)
    with open(os.path.join(arguments.out, "spine_drawn.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"the rule check of the drawn spine ended with status {result.returncode}")
    violations = read_violations(report)
    lines = [f"spine_check: drawn spine on {counts['M6']} reserved M6 and {counts['M7']} reserved M7 tracks "
             f"over both instances, {len(violations)} violations"]
    lines += [f"spine_check:   {violation}" for violation in violations[:LISTED]]
    return lines, violations


def read_violations(path):
    if not os.path.isfile(path):
        raise CheckError(f"the rule check wrote no report {path}")
    with open(path) as handle:
        text = handle.read()
    violations = []
    for entry in re.split(r"^violation type:", text, flags=re.M)[1:]:
        kind = entry.split("\n", 1)[0].strip()
        where = re.search(r"bbox = (.*)$", entry, re.M)
        sources = re.search(r"srcs: (.*)$", entry, re.M)
        violations.append(f"{kind} {where.group(1) if where else ''} ({sources.group(1) if sources else ''})")
    return violations


# spine nets with a pin on each side of the die
def spine_nets(block, master, tracks, span, dbu):
    tech = block.getDataBase().getTech()
    die = block.getDieArea()
    nets = []
    for name in ("M6", "M7"):
        low = span[name][0]
        high = low + (master.getHeight() if name == "M6" else master.getWidth())
        for centre, load in chosen_tracks(master, name, tracks[name], low, high):
            nets.append(add_net(block, tech, name, centre, load, die.xMax(), die.yMax(), dbu))
    return nets


# the abstract's obstructions on the spine layers
# A route held to M6 and M7 cannot meet the other layers, and their covers
# made one pass of the detailed router take over forty minutes, so the router
# reads a copy that keeps only the M6 and M7 obstructions.
def spine_layers_only(path, out):
    copy = os.path.join(out, "spine_layers.lef")
    kept = []
    inside = False
    keep = True
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["OBS"]:
                inside = True
            elif inside and words[:1] == ["END"]:
                inside = False
            elif inside and words[:1] == ["LAYER"]:
                keep = words[1] in SPINE_LAYERS
                if not keep:
                    continue
            elif inside and not keep:
                continue
            kept.append(line)
    with open(copy, "w") as handle:
        handle.writelines(kept)
    return copy


# reserved tracks with the most block metal beside them, and the middle one
def chosen_tracks(master, layer_name, track, low, high):
    axis = track["axis"]
    reach = track["step"] // 4 + track["half"]
    centres = [c for c in range(track["first"], track["last"] + 1, track["step"]) if low < c < high]
    if not centres:
        raise CheckError(f"no reserved {layer_name} track crosses the instance")
    load = {c: 0 for c in centres}
    for box in master.getObstructions():
        if box.getTechLayer() is None or box.getTechLayer().getName() != layer_name:
            continue
        if axis == "y":
            near, far, length = box.yMin() + low, box.yMax() + low, box.xMax() - box.xMin()
        else:
            near, far, length = box.xMin() + low, box.xMax() + low, box.yMax() - box.yMin()
        for centre in centres:
            if near < centre + reach and far > centre - reach:
                load[centre] += length
    middle = centres[len(centres) // 2]
    ranked = sorted(centres, key=lambda c: (-load[c], c))
    picked = [middle] + [c for c in ranked if c != middle][:CROWDED]
    return [(c, load[c]) for c in picked]


def add_net(block, tech, layer_name, centre, load, die_x, die_y, dbu):
    layer = tech.findLayer(layer_name)
    half = layer.getWidth() // 2
    length = round(PIN_LENGTH * dbu)
    name = f"spine_{layer_name.lower()}_{centre}"
    net = odb.dbNet_create(block, name)
    net.setSigType("SIGNAL")
    if layer_name == "M6":
        ends = (("w", (0, centre - half, length, centre + half)), ("e", (die_x - length, centre - half, die_x, centre + half)))
    else:
        ends = (("s", (centre - half, 0, centre + half, length)), ("n", (centre - half, die_y - length, centre + half, die_y)))
    for index, (side, box) in enumerate(ends):
        bterm = odb.dbBTerm_create(net, f"{name}_{side}")
        bterm.setIoType("INPUT" if index == 0 else "OUTPUT")
        bterm.setSigType("SIGNAL")
        bpin = odb.dbBPin_create(bterm)
        odb.dbBox_create(bpin, layer, *box)
        bpin.setPlacementStatus("FIRM")
    return {"name": name, "layer": layer_name, "centre": centre, "load": load}


# guides straight along the tracks
# The global router merges a block's obstructions on one layer into their
# bounding box, so it takes M6 and M7 as closed over the whole instance and
# sends the spine around it. The detailed router is therefore given one guide
# per net along its track, on both spine layers, and follows the real shapes.
def route(design, arguments, block, nets, dbu):
    guides = os.path.join(arguments.out, "spine.guide")
    die = block.getDieArea()
    reach = round(GUIDE_REACH * dbu)
    with open(guides, "w") as handle:
        for net in nets:
            centre = net["centre"]
            if net["layer"] == "M6":
                box = (die.xMin(), centre - reach, die.xMax(), centre + reach)
            else:
                box = (centre - reach, die.yMin(), centre + reach, die.yMax())
            handle.write(f"{net['name']}\n(\n")
            for layer in ("M6", "M7"):
                handle.write(" ".join(str(v) for v in box) + f" {layer}\n")
            handle.write(")\n")
    drc = os.path.join(arguments.out, "spine_drc.rpt")
    if os.path.exists(drc):
        os.remove(drc)
    tcl(design, f"set_thread_count {arguments.threads}")
    tcl(design, f"read_guides {guides}")
    tcl(design, "set_routing_layers -signal M6-M7")
    tcl(design, f"detailed_route -output_drc {drc} -droute_end_iter 20 -verbose 1")
    tcl(design, f"write_db {os.path.join(arguments.out, 'spine_top.odb')}")
    return drc


# The router may leave a track for a stretch where the track is legal, so a
# routed net that does so is reported and not failed. Missing wires and rule
# violations fail.
def check(block, tracks, nets, dbu, drc):
    cache = {}
    faults = []
    lines = []
    straight = 0
    for net in nets:
        layer = net["layer"]
        track = tracks[layer]
        wire = block.findNet(net["name"]).getWire()
        if wire is None:
            faults.append(f"{net['name']} has no wire")
            continue
        spans = []
        off = []
        for kind, boxes in rule_check.wire_shapes(wire, cache):
            for name, x0, y0, x1, y1 in boxes:
                if kind != "segment" or name != layer:
                    off.append(f"{kind} on {name} at ({x0 / dbu:.3f} {y0 / dbu:.3f})")
                    continue
                centre = (y0 + y1) // 2 if track["axis"] == "y" else (x0 + x1) // 2
                if centre != net["centre"] or min(x1 - x0, y1 - y0) != track["width"]:
                    off.append(f"{name} segment at ({x0 / dbu:.3f} {y0 / dbu:.3f}) ({x1 / dbu:.3f} {y1 / dbu:.3f})")
                    continue
                spans.append((x0, x1) if track["axis"] == "y" else (y0, y1))
        spans.sort()
        length = round(PIN_LENGTH * dbu)
        extent = block.getDieArea().xMax() if track["axis"] == "y" else block.getDieArea().yMax()
        reach = length
        for low, high in spans:
            if low > reach:
                break
            reach = max(reach, high)
        if reach < extent - length:
            off.append(f"track wire from pin to pin stops at {reach / dbu:.3f} of {extent / dbu:.3f} um")
        verdict = "straight on its track" if not off else "leaves its track: " + "; ".join(off[:4])
        lines.append(f"spine_check: routed {net['name']} {layer} at {net['centre'] / dbu:.3f} um "
                     f"({net['load'] / dbu:.1f} um of block metal within one track): {verdict}")
        if not off:
            straight += 1
    violations = read_violations(drc)
    lines.append(f"spine_check: routed spine, {straight} of {len(nets)} nets straight on their tracks, "
                 f"{len(violations)} violations")
    lines += [f"spine_check:   {violation}" for violation in violations[:LISTED]]
    if violations:
        faults.append(f"{len(violations)} violations in the routed spine")
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description="spine route across the LEF abstract")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="glc")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    # the design holds no reference to its technology, which must stay alive
    tech = Tech()
    design = Design(tech)
    try:
        block, master, tracks, span, dbu = build(arguments, design)
        lines, drawn = drawn_spine(arguments, block, tracks, span, dbu)
        nets = spine_nets(block, master, tracks, span, dbu)
        drc = route(design, arguments, block, nets, dbu)
        routed_lines, faults = check(block, tracks, nets, dbu, drc)
        lines += routed_lines
        if drawn:
            faults.insert(0, f"{len(drawn)} violations on the drawn spine")
    except (CheckError, rule_check.InputError) as error:
        print(f"spine_check: ERROR {error}", file=sys.stderr)
        return 2
    for line in lines:
        print(line)
    report = os.path.join(arguments.out, "spine_check.rpt")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if faults:
        print("spine_check: FAIL " + "; ".join(faults))
        return 1
    print(f"spine_check: PASS, report {report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
