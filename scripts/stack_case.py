"""Straight via stacks written into the trunk's wiring before the detailed route.

Run with: openroad -no_init -no_splash -python -exit scripts/stack_case.py [--mode stacks|layers] --db GRT_ODB
  --port CLOCK_PORT --out DIR
On a global-route database, each trunk net (a net of the clock port that feeds
a clock buffer or inverter; the small design has no clock gate) gets a FIXED via
stack from its M1 pin to M6 at every instance pin: at the middle of the pin's
M1 shape in x and on an M6 track over that shape in y. The detailed router then routes
every net, and each trunk net's wiring is read back: the wire statements it
holds against those written, its length on M6 and M7, and whether the router
added anything (stack_case.txt). With --mode layers the trunk is instead
routed alone, every other signal net removed, with the router's signal layers
set to M6 and M7 (stack_case_layers.txt). These are reports, not checks: they
show what the router does with such nets.
Exit status 0 when the comparison was made, 2 when a step failed.
"""

import argparse
import os
import sys

import odb
from openroad import Design, Tech

STACK = ("VIA12", "VIA23", "VIA34", "VIA45", "VIA56")


def is_buffer(master):
    # clock buffers and inverters of the kit: one input and one output
    name = master.getName()
    return name.startswith(("BUF", "INV", "CKINV", "HB"))


def trunk_nets(block, port):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        raise ValueError(f"no clock port {port} with a net")
    found = []
    todo = [bterm.getNet()]
    seen = set()
    while todo:
        net = todo.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        below = []
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and is_buffer(inst.getMaster()):
                for other in inst.getITerms():
                    if other.isOutputSignal() and other.getNet() is not None:
                        below.append(other.getNet())
        if below:
            found.append(net)
            todo.extend(below)
    return sorted(found, key=lambda n: n.getName())


def statements(net):
    wire = net.getWire()
    if wire is None:
        return 0
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    count = 0
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        count += 1
    return count


def upper_length(net):
    # length of the net's M6 and M7 wire segments, in database units
    wire = net.getWire()
    if wire is None:
        return 0
    total = 0
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer().getName()
            last = None
        elif op in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            layer = decoder.getLayer().getName()
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            if last is not None and layer in ("M6", "M7"):
                total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return total


def on_pin(iterm, x, y, layer):
    # the pin's shapes in the block's coordinates
    for shape_layer, box in iterm.getGeometries():
        if shape_layer.getName() == layer and box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax():
            return True
    return False


def stack_point(iterm, rows):
    # middle of the pin's largest M1 shape in x, the M6 track on that shape
    # nearest its middle in y (or nearest the middle, if none crosses it)
    shapes = [box for layer, box in iterm.getGeometries() if layer.getName() == "M1"]
    if not shapes:
        box = iterm.getBBox()
    else:
        box = max(shapes, key=lambda b: b.dx() * b.dy())
    x = (box.xMin() + box.xMax()) // 2
    middle = (box.yMin() + box.yMax()) // 2
    inside = [row for row in rows if box.yMin() <= row <= box.yMax()]
    y = min(inside or rows, key=lambda row: abs(row - middle))
    return x, y


def write_report(folder, name, lines):
    lines = lines + ["stack_case: a report of the router's behaviour, not a check"]
    with open(os.path.join(folder, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def route_on_upper_layers(design, block, trunk, arguments):
    # the trunk alone, with the router's signal layers set to M6 and M7
    names = {net.getName() for net in trunk}
    for net in list(block.getNets()):
        if net.getSigType() not in ("POWER", "GROUND") and net.getName() not in names:
            odb.dbNet_destroy(net)
    report = os.path.join(arguments.out, "stack_case_layers_drc.rpt")
    try:
        design.evalTclString("set_routing_layers -signal M6-M7")
        design.evalTclString(f"detailed_route -output_drc {report} -droute_end_iter {arguments.end_iteration} "
                             "-verbose 1")
    except Exception as error:
        raise ValueError(f"the route raised {type(error).__name__}: {error}")
    # The router may stop a net with an error (DRT-0255, no path) and still
    # return; it then writes no violation report.
    outcome = ("the router wrote its violation report" if os.path.exists(report)
               else "the router stopped before its violation report (see the log)")
    lines = [f"stack_case: layers: {len(trunk)} trunk nets of port {arguments.port} routed alone with the signal "
             f"layers set to M6-M7; {outcome}"]
    for net in trunk:
        lines.append(f"stack_case: layers: {net.getName()}: {statements(net)} wire statements, "
                     f"{upper_length(net) / block.getDbUnitsPerMicron():.2f} um on M6/M7")
    write_report(arguments.out, "stack_case_layers.txt", lines)
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--end-iteration", type=int, default=30)
    parser.add_argument("--mode", choices=("stacks", "layers"), default="stacks")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.db)
    block = design.getBlock()
    db_tech = block.getTech()
    vias = [db_tech.findVia(name) for name in STACK]
    if any(via is None for via in vias):
        raise ValueError("the kit lacks one of the vias " + " ".join(STACK))
    grid = block.findTrackGrid(db_tech.findLayer("M6"))
    rows = grid.getGridY()
    if not rows:
        raise ValueError("no M6 tracks")

    trunk = trunk_nets(block, arguments.port)
    if not trunk:
        raise ValueError("no trunk net")
    if arguments.mode == "layers":
        return route_on_upper_layers(design, block, trunk, arguments)
    written = {}
    landed = 0
    pins = 0
    for net in trunk:
        encoder = odb.dbWireEncoder()
        encoder.begin(odb.dbWire_create(net))
        count = 0
        for iterm in net.getITerms():
            x, y = stack_point(iterm, rows)
            pins += 1
            landed += on_pin(iterm, x, y, "M1")
            encoder.newPath(db_tech.findLayer("M1"), "FIXED")
            encoder.addPoint(x, y)
            for via in vias:
                encoder.addTechVia(via)
            count += 1
        encoder.end()
        written[net.getName()] = (count, statements(net))

    report = os.path.join(arguments.out, "stack_case_drc.rpt")
    design.evalTclString(f"detailed_route -output_drc {report} -droute_end_iter {arguments.end_iteration} -verbose 1")
    if not os.path.exists(report):
        raise ValueError("the router wrote no violation report")
    with open(report) as handle:
        violations = sum(1 for line in handle if line.startswith("violation type"))

    lines = [f"stack_case: {len(trunk)} trunk nets of port {arguments.port}, {pins} instance pins, "
             f"{landed} stacks land on their M1 pin"]
    completed = 0
    for net in trunk:
        count, before = written[net.getName()]
        after = statements(net)
        length = upper_length(net) / block.getDbUnitsPerMicron()
        added = after > before
        completed += added
        lines.append(f"stack_case: {net.getName()}: {count} stacks, {before} statements written, {after} after the "
                     f"route, {length:.2f} um on M6/M7, router {'added wiring' if added else 'added nothing'}")
    lines.append(f"stack_case: {completed} of {len(trunk)} trunk nets gained wiring; router violations at the end "
                 f"{violations}")
    write_report(arguments.out, "stack_case.txt", lines)
    design.writeDb(os.path.join(arguments.out, "stack_case.odb"))
    return 0


def guarded():
    try:
        return main()
    except Exception as error:  # any failure is a failed step, never a result
        print(f"stack_case: ERROR {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(guarded())
