"""Check the routed glc block against the product's manufacturability rules.

Run with: openroad -no_init -no_splash -python -exit scripts/rule_check.py [--db DB] [--lef LEF] [--out REPORT]
    [--trunk-nets FILE]
--trunk-nets writes the name of every trunk net with a shape off M6/M7 (or
without routing), one a line in byte order, whatever the report lists.
Exit status 0 when every count is zero, 1 when any is not, 2 when an input is
missing or cannot be read.
"""

import argparse
import bisect
import os
import sys
import time

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build", "flow", "results", "asap7", "glc", "base")

CLOCK_PORTS = ("core_clk", "ring_clk")
TRUNK_LAYERS = ("M6", "M7")
STACK_LAYERS = ("M1", "M2", "M3", "M4", "M5")
SPINE_LAYERS = {"M6": "y", "M7": "x"}
LISTED = 20
LONG_CELL = 100

# spine grid of the specification, in um
TRACK_OFFSET = 0.016
TRACK_PITCH = 0.064
RESERVED_EVERY = 4

# via stack at a pin
# A shape on M1 to M5 (or a via between them and M6) belongs to the stack when
# its whole rectangle lies within this distance of the bounding box of one of
# the net's own instance or port pins.
STACK_MARGIN = 0.5


class InputError(Exception):
    pass


def microns(value, dbu):
    return f"{value / dbu:.3f}"


def box_text(box, dbu):
    return f"({microns(box[0], dbu)} {microns(box[1], dbu)}) ({microns(box[2], dbu)} {microns(box[3], dbu)})"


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


# abstract obstructions
def read_abstract(path, block_name):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise InputError(f"abstract {path} is missing or unreadable")
    with open(path) as handle:
        words = handle.read().replace(";", " ; ").split()
    macro = [i for i in range(len(words) - 1) if words[i] == "MACRO" and words[i + 1] == block_name]
    if not macro:
        raise InputError(f"abstract {path} has no macro {block_name}")
    index = macro[0] + 2
    shapes = []
    layer = None
    inside = False
    while index < len(words) and not (words[index] == "END" and words[index + 1] == block_name):
        word = words[index]
        if word == "OBS":
            inside = True
        elif inside and word == "END":
            inside = False
        elif inside and word == "LAYER":
            layer = words[index + 1]
        elif inside and word in ("RECT", "POLYGON"):
            end = words.index(";", index)
            values = words[index + 1:end]
            if values[0] == "MASK":
                values = values[2:]
            try:
                values = [float(v) for v in values]
            except ValueError:
                raise InputError(f"abstract {path} has an unreadable {word} on {layer}")
            shapes.append((layer, min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])))
            index = end
        index += 1
    return shapes


# reserved tracks
def reserved_tracks(block, tech):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    tracks = {}
    for name, axis in SPINE_LAYERS.items():
        layer = tech.findLayer(name)
        grid = block.findTrackGrid(layer) if layer else None
        if grid is None:
            raise InputError(f"database has no {name} track grid")
        positions = list(grid.getGridY() if axis == "y" else grid.getGridX())
        origin = die.yMin() if axis == "y" else die.xMin()
        offset = round(TRACK_OFFSET * dbu)
        pitch = round(TRACK_PITCH * dbu)
        steps = {b - a for a, b in zip(positions, positions[1:])}
        if len(positions) < 2 or positions[0] - origin != offset or steps != {pitch}:
            raise InputError(f"{name} tracks start at {positions[0] - origin if positions else None} dbu from the die "
                             f"with steps {sorted(steps)}, expected {offset} and {pitch}")
        reserved = [p for p in positions if (p - positions[0]) // pitch % RESERVED_EVERY == 0]
        tracks[name] = {"axis": axis, "layer": layer, "first": positions[0], "step": pitch * RESERVED_EVERY,
                        "last": reserved[-1], "count": len(positions), "reserved": len(reserved),
                        "half": layer.getWidth() // 2, "width": layer.getWidth()}
    return tracks


def spacing_for(track, shape_width, run):
    return track["layer"].findV55Spacing(max(shape_width, track["width"]), run)


def nearest_offence(track, box):
    # track footprint is a minimum-width wire across the whole die
    xmin, ymin, xmax, ymax = box
    if track["axis"] == "y":
        low, high, run = ymin, ymax, xmax - xmin
    else:
        low, high, run = xmin, xmax, ymax - ymin
    width = min(xmax - xmin, ymax - ymin)
    spacing = spacing_for(track, width, run)
    reach = track["half"] + spacing
    first = max(0, -(-(low - reach - track["first"]) // track["step"]))
    index = first
    while True:
        centre = track["first"] + index * track["step"]
        if centre > track["last"] or centre - reach >= high:
            return None
        gap = max(low - (centre + track["half"]), (centre - track["half"]) - high)
        if gap < spacing:
            return centre, gap, spacing
        index += 1


# trunk nets
def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def master_kind(master, kinds):
    name = master.getName()
    if name not in kinds:
        signal = [m for m in master.getMTerms() if m.getSigType() not in ("POWER", "GROUND")]
        inputs = [m for m in signal if m.getIoType() == "INPUT"]
        outputs = [m for m in signal if m.getIoType() == "OUTPUT"]
        pins = {m.getName() for m in signal}
        if master.isCore() and len(signal) == 2 and len(inputs) == 1 and len(outputs) == 1:
            kinds[name] = "buffer"
        elif {"CLK", "GCLK"} <= pins:
            kinds[name] = "gate"
        else:
            kinds[name] = "leaf"
    return kinds[name]


def trunk_nets(block):
    kinds = {}
    trunk = {}

    def visit(net):
        name = net.getName()
        if name in trunk:
            return trunk[name]
        trunk[name] = False
        result = False
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            kind = master_kind(inst.getMaster(), kinds)
            below = output_net(inst)
            if kind == "buffer" or (kind == "gate" and iterm.getMTerm().getName() == "CLK"):
                result = True
                if below is not None:
                    visit(below)
        trunk[name] = result
        return result

    for port in CLOCK_PORTS:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            raise InputError(f"database has no clock port {port} with a net")
        visit(bterm.getNet())
    buffers = sorted(name for name, kind in kinds.items() if kind == "buffer")
    return sorted(name for name, value in trunk.items() if value), buffers


def via_boxes(via, cache):
    name = (isinstance(via, odb.dbTechVia), via.getName())
    if name not in cache:
        cache[name] = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                       for box in via.getBoxes()]
    return cache[name]


def wire_shapes(wire, cache, layers=None):
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                boxes = via_boxes(via, cache)
                if layers is not None and not any(b[0] in layers for b in boxes):
                    continue
                x, y = shape.getViaXY()
                yield "via " + via.getName(), [(b[0], b[1] + x, b[2] + y, b[3] + x, b[4] + y) for b in boxes]
            else:
                layer = shape.getTechLayer().getName()
                if layers is not None and layer not in layers:
                    continue
                yield "segment", [(layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())]


def special_shapes(net, cache):
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                x, y = sbox.getViaXY()
                yield "special via " + via.getName(), [(b[0], b[1] + x, b[2] + y, b[3] + x, b[4] + y)
                                                       for b in via_boxes(via, cache)]
            else:
                layer = sbox.getTechLayer().getName()
                yield "special", [(layer, sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())]


def metal_boxes(boxes, metals):
    return [b for b in boxes if b[0] in metals]


# A trunk net's special wiring counts as its routing, so the form in which a
# flow holds the trunk can't hide a shape from the count.
def check_trunk(block, tech, names, margin):
    metals = {layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    offenders = []
    unrouted = []
    stack_shapes = 0
    widest_stack = 0
    cache = {}
    for name in names:
        net = block.findNet(name)
        wire = net.getWire()
        special = list(special_shapes(net, cache))
        pins = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
        pins = [(b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in pins]
        if wire is None and not special:
            if len(pins) > 1:
                unrouted.append(name)
            continue
        shapes = list(wire_shapes(wire, cache)) if wire is not None else []
        for kind, boxes in shapes + special:
            metal = metal_boxes(boxes, metals)
            off = [b for b in metal if b[0] not in TRUNK_LAYERS]
            if not off:
                continue
            outline = (min(b[1] for b in off), min(b[2] for b in off), max(b[3] for b in off), max(b[4] for b in off))
            reach = min((max(p[0] - outline[0], p[1] - outline[1], outline[2] - p[2], outline[3] - p[3], 0)
                         for p in pins), default=None)
            if all(b[0] in STACK_LAYERS for b in off) and reach is not None and reach <= margin:
                stack_shapes += 1
                widest_stack = max(widest_stack, reach)
                continue
            layers = "/".join(sorted({b[0] for b in metal}))
            offenders.append((name, kind, layers, outline))
    return offenders, unrouted, stack_shapes, widest_stack


# padding
def is_fill(master):
    return master.getType() == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP"))


def padded_masters(database):
    padded = set()
    for lib in database.getLibs():
        for master in lib.getMasters():
            if not master.isCore():
                continue
            signal = [m for m in master.getMTerms() if m.getSigType() not in ("POWER", "GROUND")]
            if len(signal) >= 5:
                padded.add(master.getName())
    return padded


def check_padding(block, padded):
    rows = block.getRows()
    if not rows:
        raise InputError("database has no rows")
    site = rows[0].getSite().getWidth()
    bands = sorted({(r.getBBox().yMin(), r.getBBox().yMax()) for r in rows})
    band_bottoms = [b[0] for b in bands]
    members = [[] for _ in bands]
    for inst in block.getInsts():
        if not inst.isPlaced() or is_fill(inst.getMaster()):
            continue
        box = inst.getBBox()
        entry = (box.xMin(), box.xMax(), inst)
        index = bisect.bisect_right(band_bottoms, box.yMin()) - 1
        index = max(index, 0)
        while index < len(bands) and bands[index][0] < box.yMax():
            if bands[index][1] > box.yMin():
                members[index].append(entry)
            index += 1
    offenders = []
    flagged = set()
    for band, entries in zip(bands, members):
        entries.sort(key=lambda e: e[0])
        starts = [e[0] for e in entries]

        # macros and other long cells are few, so they are searched apart
        long_cells = [e for e in entries if e[1] - e[0] > LONG_CELL * site]
        reach = max((e[1] - e[0] for e in entries if e[1] - e[0] <= LONG_CELL * site), default=0)
        for xmin, xmax, inst in entries:
            if inst.getMaster().getName() not in padded or inst.getName() in flagged:
                continue
            lower = bisect.bisect_left(starts, xmin - site - reach)
            upper = bisect.bisect_left(starts, xmax + site)
            for other_min, other_max, other in entries[lower:upper] + long_cells:
                if other is inst or other_max <= xmin - site or other_min >= xmax + site:
                    continue
                gap = other_min - xmax if other_min >= xmax else xmin - other_max
                offenders.append((inst, other, gap, band[0]))
                flagged.add(inst.getName())
                break
    return offenders, site


# shapes on M6 and M7
def block_shapes(block, abstract, dbu):
    spine = set(SPINE_LAYERS)
    cache = {}
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            for kind, boxes in wire_shapes(wire, cache, spine):
                for box in metal_boxes(boxes, spine):
                    yield "wire", f"{net.getName()} {kind}", box
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    x, y = sbox.getViaXY()
                    for layer, xmin, ymin, xmax, ymax in via_boxes(via, cache):
                        if layer in spine:
                            yield "special", f"{net.getName()} via {via.getName()}", \
                                (layer, xmin + x, ymin + y, xmax + x, ymax + y)
                else:
                    layer = sbox.getTechLayer().getName()
                    if layer in spine:
                        yield "special", f"{net.getName()} strap", \
                            (layer, sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in spine:
                    yield "pin", bterm.getName(), (layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        layer = box.getTechLayer()
        if layer is not None and layer.getName() in spine:
            yield "obstruction", "routing obstruction", \
                (layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for fill in block.getFills():
        box = fill.getRect()
        layer = fill.getTechLayer().getName()
        if layer in spine:
            yield "fill", "metal fill", (layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())

    # master geometry on M6 and M7 (none in this kit, kept for macros that have it)
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in masters:
            geometry = [box for mterm in master.getMTerms() for mpin in mterm.getMPins() for box in mpin.getGeometry()]
            geometry += list(master.getObstructions())
            masters[master.getName()] = [b for b in geometry
                                         if b.getTechLayer() is not None and b.getTechLayer().getName() in spine]
        if masters[master.getName()]:
            transform = inst.getTransform()
            for box in masters[master.getName()]:
                rect = box.getBox()
                transform.apply(rect)
                yield "instance", inst.getName(), \
                    (box.getTechLayer().getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())

    die = block.getDieArea()
    for layer, xmin, ymin, xmax, ymax in abstract:
        if layer in spine:
            yield "abstract", "OBS", (layer, die.xMin() + round(xmin * dbu), die.yMin() + round(ymin * dbu),
                                      die.xMin() + round(xmax * dbu), die.yMin() + round(ymax * dbu))


def check_tracks(block, tracks, abstract, dbu):
    offenders = []
    counts = {}
    examined = 0
    for source, owner, box in block_shapes(block, abstract, dbu):
        examined += 1
        hit = nearest_offence(tracks[box[0]], box[1:])
        if hit is None:
            continue
        counts[source] = counts.get(source, 0) + 1
        offenders.append((source, owner, box, hit))
    return offenders, counts, examined


def main():
    parser = argparse.ArgumentParser(description="manufacturability rule check of the routed block")
    parser.add_argument("--db", default=os.path.join(RESULTS, "6_final.odb"))
    parser.add_argument("--lef", default=os.path.join(ROOT, "build", "views", "glc.lef"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "rule_check", "rule_check.rpt"))
    parser.add_argument("--trunk-nets", help="file for the names of every offending trunk net")
    parser.add_argument("--no-abstract", action="store_true",
                        help="read no abstract; the abstract count is then not made and the result is not a pass")
    arguments = parser.parse_args()

    start = time.time()
    try:
        database, block = load_database(arguments.db)
        tech = database.getTech()
        dbu = block.getDbUnitsPerMicron()
        abstract = [] if arguments.no_abstract else read_abstract(arguments.lef, block.getName())
        tracks = reserved_tracks(block, tech)
        trunks, buffers = trunk_nets(block)
        margin = round(STACK_MARGIN * dbu)
        trunk_offenders, unrouted, stack_shapes, widest_stack = check_trunk(block, tech, trunks, margin)
        padded = padded_masters(database)
        padding_offenders, site = check_padding(block, padded)
        track_offenders, track_counts, examined = check_tracks(block, tracks, abstract, dbu)
    except InputError as error:
        print(f"rule_check: ERROR {error}", file=sys.stderr)
        return 2

    abstract_count = "not read" if arguments.no_abstract else track_counts.get("abstract", 0)
    counts = [
        ("trunk segments off M6/M7", len(trunk_offenders)),
        ("padding violations", len(padding_offenders)),
        ("shapes on reserved tracks", len(track_offenders)),
        ("abstract OBS on reserved tracks", abstract_count),
    ]
    m6 = tracks["M6"]
    steps = [[m6["width"], m6["width"], spacing_for(m6, m6["width"], 0)]]
    for width in range(m6["width"] + 1, 40 * m6["width"]):
        spacing = spacing_for(m6, width, 0)
        if spacing == steps[-1][2]:
            steps[-1][1] = width
        else:
            steps.append([width, width, spacing])
    lines = [
        f"rule check of block {block.getName()}",
        "",
        "inputs",
        f"  database   {os.path.abspath(arguments.db)}",
        f"  abstract   {'none (--no-abstract)' if arguments.no_abstract else os.path.abspath(arguments.lef)}",
        f"  technology {tech.getName()} at {dbu} dbu per um, {len(block.getInsts())} instances, "
        f"{len(block.getNets())} nets",
        "",
        "rules as applied",
        f"  trunk nets: {len(trunks)} nets of {' and '.join(CLOCK_PORTS)} that feed a clock buffer, inverter "
        f"or clock gate (its CLK pin); their routed, fixed and special wiring is read",
        f"  buffers and inverters: core masters with one input and one output signal pin "
        f"({', '.join(buffers)} on the clock tree)",
        f"  via stack at a pin: a shape on {STACK_LAYERS[0]} to {STACK_LAYERS[-1]} (segment, patch, or via up to M6) "
        f"whose whole rectangle lies within {STACK_MARGIN} um of the bounding box of one instance or port pin "
        f"of the same net; {stack_shapes} shapes were taken as via stacks, reaching at most "
        f"{microns(widest_stack, dbu)} um beyond their pin",
        f"  padded masters: {len(padded)} core masters with five or more signal pins, one site of "
        f"{microns(site, dbu)} um on each side, every cell counts except class CORE SPACER and FILLER* or DECAP*",
    ]
    for name in ("M6", "M7"):
        track = tracks[name]
        lines.append(f"  {name} reserved tracks: every {RESERVED_EVERY}th of {track['count']} at "
                     f"{microns(track['first'], dbu)} + {microns(track['step'], dbu)}k um ({track['reserved']} tracks), "
                     f"footprint {microns(track['width'], dbu)} um wide")
    lines.append("  spacing to the track from the M6 and M7 spacing table: " + ", ".join(
        f"{microns(s, dbu)} um for widths {microns(low, dbu)} to {microns(high, dbu)} um"
        if high < 40 * m6["width"] - 1 else f"{microns(s, dbu)} um from width {microns(low, dbu)} um"
        for low, high, s in steps))
    lines.append(f"  shapes examined on M6 and M7: {examined}")
    lines.append("")
    lines.append("counts")
    for label, value in counts:
        lines.append(f"  {label:34s} {value}")
    if track_counts:
        lines.append("  reserved-track shapes by kind: " + ", ".join(f"{k} {v}" for k, v in sorted(track_counts.items())))
    if unrouted:
        lines.append(f"  trunk nets without routing        {len(unrouted)} (the trunk count cannot be made)")

    lines.append("")
    lines.append("trunk segments off M6/M7")
    for name, kind, layers, outline in trunk_offenders[:LISTED]:
        lines.append(f"  {name} {kind} on {layers} at {box_text(outline, dbu)}")
    for name in unrouted[:LISTED]:
        lines.append(f"  {name} has no routing")
    lines.append("")
    lines.append("padding violations")
    for inst, other, gap, row in padding_offenders[:LISTED]:
        box = inst.getBBox()
        lines.append(f"  {inst.getName()} ({inst.getMaster().getName()}) at ({microns(box.xMin(), dbu)} "
                     f"{microns(row, dbu)}) has {other.getName()} ({other.getMaster().getName()}) "
                     f"{microns(gap, dbu)} um away")
    lines.append("")
    lines.append("shapes on reserved tracks (up to 20 of each kind)")
    listed = {}
    for source, owner, box, (centre, gap, spacing) in track_offenders:
        listed[source] = listed.get(source, 0) + 1
        if listed[source] > LISTED:
            continue
        where = f"{tracks[box[0]]['axis']} = {microns(centre, dbu)}"
        if gap <= 0:
            relation = f"covers the track at {where}"
        else:
            relation = f"{microns(gap, dbu)} um from the track at {where}, needs {microns(spacing, dbu)}"
        lines.append(f"  {source} {owner} {box[0]} {box_text(box[1:], dbu)} {relation}")
    lines.append("")
    failed = any(value for _, value in counts)
    verdict = "FAIL" if failed or unrouted else "PASS"
    if arguments.no_abstract and not unrouted and not any(value for _, value in counts[:3]):
        verdict = "INCOMPLETE (no abstract read)"
    lines.append(f"result {verdict} in {time.time() - start:.0f} s")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if arguments.trunk_nets:
        names = sorted({offender[0] for offender in trunk_offenders} | set(unrouted))
        with open(arguments.trunk_nets, "w") as handle:
            handle.write("".join(f"{name}\n" for name in names))
    for label, value in counts:
        print(f"rule_check: {label} {value}")
    print(f"rule_check: {verdict}, report {arguments.out}")
    if unrouted:
        print(f"rule_check: ERROR {len(unrouted)} trunk nets carry no routing", file=sys.stderr)
        return 2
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
            print(f"rule_check: ERROR {type(error).__name__}: {error}", file=sys.stderr)
            status = 2
        sys.stdout.flush()
        sys.stderr.flush()
        os._exit(status)
    _, status = os.waitpid(child, 0)
    if os.WIFEXITED(status) and os.WEXITSTATUS(status) in (0, 1, 2):
        return os.WEXITSTATUS(status)
    print("rule_check: ERROR the check ended abnormally, an input is damaged or unreadable", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(guarded())
