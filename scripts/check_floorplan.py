"""Hold a placed glc database and the flow's settings to the floorplan and scan targets.

Run inside the flow's environment (make flow-check, or make run in ORFS with
RUN_SCRIPT pointing here); the database is GLC_CHECK_DB in RESULTS_DIR.
Exits non-zero on the first report with any fault.
"""

import os
import re
import sys

import odb

FAULTS = []
NOTES = []


def fault(message):
    FAULTS.append(message)
    print(f"check_floorplan: FAIL {message}")


def note(message):
    NOTES.append(message)
    print(f"check_floorplan: note {message}")


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def area(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def is_filler_or_tap(master):
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST") \
        or master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


# bank slots, as the macro placement names them
def name_indices(name, store):
    start = name.find(store)
    if start < 0:
        return []
    indices = []
    for part in re.split(r"[./]", name[start + len(store):]):
        match = re.search(r"\[(\d+)\\?\]$", part) or re.search(r"[a-z_](\d)$", part)
        if match:
            indices.append(int(match.group(1)))
    return indices


def bank_slot(name):
    encoded = name_indices(name, "encoded_store")
    vertex = name_indices(name, "vertex_store")
    if len(encoded) == 1:
        return encoded[0]
    if len(vertex) == 2:
        return 4 + 2 * vertex[0] + vertex[1]
    return None


def reserved_tracks(block, layer, axis):
    grid = block.findTrackGrid(layer)
    positions = grid.getGridY() if axis == "y" else grid.getGridX()
    pitch = layer.getPitch()
    return [p for p in positions if (p - positions[0]) // pitch % 4 == 0]


def check_utilization(results):
    database, block = load(os.path.join(results, "2_floorplan.odb"))
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    cells = sum(area(i.getMaster(), dbu) for i in block.getInsts()
                if not i.getMaster().isBlock() and not is_filler_or_tap(i.getMaster()))
    macros = sum(area(i.getMaster(), dbu) for i in block.getInsts() if i.getMaster().isBlock())
    core_area = core.dx() * core.dy() / dbu / dbu
    utilization = (cells + macros) / core_area
    target = float(os.environ["GLC_UTILIZATION"])
    die = block.getDieArea()
    width, height = die.dx() / dbu, die.dy() / dbu
    print(f"check_floorplan: floorplan die {width:.3f} x {height:.3f} um, utilization {100 * utilization:.2f}%")
    if abs(utilization - target) > 0.01:
        fault(f"utilization at floorplan {100 * utilization:.2f}% is not within a point of {100 * target:.0f}%")
    if abs(width - 2 * height) > 1e-6:
        fault(f"outline {width} x {height} is not 2:1")
    for size in (die.dx(), die.dy()):
        if size % 256:
            fault(f"die side {size / dbu} um is not a multiple of 0.256 um")


def check_macros(block, tech):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    m4_tracks = block.findTrackGrid(tech.findLayer("M4")).getGridY()
    m4_pitch = m4_tracks[1] - m4_tracks[0]
    banks = {}
    band = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master == "fakeram_256x128":
            slot = bank_slot(inst.getName())
            if slot is None or slot in banks:
                fault(f"bank {inst.getName()} has no slot of its own")
                continue
            banks[slot] = inst
        elif master in ("fakeram_256x64", "fakeram7_64x28"):
            band.append(inst)
    if sorted(banks) != list(range(10)) or len(band) != 3:
        fault(f"found banks {sorted(banks)} and {len(band)} band macros")
        return banks

    row_top = max(banks[s].getBBox().yMax() for s in banks)
    for slot, inst in sorted(banks.items()):
        box = inst.getBBox()
        orient = inst.getOrient()
        expected = "R180" if slot % 2 == 0 else "MX"
        if orient != expected:
            fault(f"bank {slot} {inst.getName()} is {orient}, expected {expected}")
        if core.yMax() - box.yMax() >= m4_pitch or box.yMax() != row_top:
            fault(f"bank {slot} is not in the row along the north edge")
        if slot > 0 and banks[slot - 1].getBBox().xMax() > box.xMin():
            fault(f"bank {slot} is out of order or overlaps bank {slot - 1}")
        if slot % 2 == 0 and slot > 0 and banks[slot - 1].getBBox().xMax() != box.xMin():
            fault(f"pair ending at bank {slot - 1} and pair starting at bank {slot} are not back to back")
        if slot % 2 == 1:
            channel = (box.xMin() - banks[slot - 1].getBBox().xMax()) / dbu
            if not 15 <= channel <= 30:
                fault(f"channel of pair {slot - 1}-{slot} is {channel:.3f} um")

        # control pins at the south end, facing the pair's channel, on M4 tracks
        for pin in ("clk", "ce_in", "we_in", "addr_in[0]"):
            iterm = inst.findITerm(pin)
            if iterm is None:
                fault(f"bank {slot} has no pin {pin}")
                continue
            shape = iterm.getBBox()
            center_y = (shape.yMin() + shape.yMax()) // 2
            if center_y > (box.yMin() + box.yMax()) // 2:
                fault(f"bank {slot} {pin} is at the north end")
            channel_side = box.xMax() if slot % 2 == 0 else box.xMin()
            if min(abs(shape.xMin() - channel_side), abs(shape.xMax() - channel_side)) > 0:
                fault(f"bank {slot} {pin} does not face the channel")
            if (center_y - m4_tracks[0]) % m4_pitch:
                fault(f"bank {slot} {pin} is off the M4 tracks")

    row_bottom = min(banks[s].getBBox().yMin() for s in banks)
    for inst in band:
        box = inst.getBBox()
        if box.yMax() > row_bottom or box.yMin() < core.yMin():
            fault(f"{inst.getName()} is not in the logic band")
    return banks


def check_keepouts(block, banks):
    halo_x = round(float(os.environ["MACRO_ROWS_HALO_X"]) * block.getDbUnitsPerMicron())
    halo_y = round(float(os.environ["MACRO_ROWS_HALO_Y"]) * block.getDbUnitsPerMicron())
    macros = [i.getBBox() for i in block.getInsts() if i.getMaster().isBlock()]
    entering = 0
    for row in block.getRows():
        row_box = row.getBBox()
        if any(row_box.xMin() < box.xMax() + halo_x and row_box.xMax() > box.xMin() - halo_x
               and row_box.yMin() < box.yMax() + halo_y and row_box.yMax() > box.yMin() - halo_y
               for box in macros):
            entering += 1
    if entering:
        fault(f"{entering} rows enter a macro halo")
    soft = [b.getBBox() for b in block.getBlockages() if b.isSoft()]
    for slot in (1, 3, 5, 7, 9):
        if slot not in banks or slot - 1 not in banks:
            continue
        left = banks[slot - 1].getBBox().xMax()
        right = banks[slot].getBBox().xMin()
        if not any(b.xMin() <= left and b.xMax() >= right for b in soft):
            fault(f"channel of pair {slot - 1}-{slot} has no soft blockage")


def check_pins(block, banks):
    die = block.getDieArea()
    order = {"south": [], "west": [], "east": []}
    with open(os.environ["GLC_PIN_ORDER"]) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                pin, edge = line.split()
                order[edge].append(pin)
    placed = {"south": [], "west": [], "east": []}
    layers = {"south": "M5", "west": "M4", "east": "M4"}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            fault(f"pin {bterm.getName()} is not placed")
            continue
        box = boxes[0]
        if box.yMin() == die.yMin():
            edge, position = "south", box.xMin()
        elif box.xMin() == die.xMin():
            edge, position = "west", box.yMin()
        elif box.xMax() == die.xMax():
            edge, position = "east", box.yMin()
        else:
            fault(f"pin {bterm.getName()} is not on the south, west or east edge")
            continue
        if box.getTechLayer().getName() != layers[edge]:
            fault(f"pin {bterm.getName()} is on {box.getTechLayer().getName()}")
        placed[edge].append((position, bterm.getName(), box))
    for edge in order:
        names = [name for _, name, _ in sorted(placed[edge])]
        if names != order[edge]:
            wrong = next((i for i, (a, b) in enumerate(zip(names, order[edge])) if a != b), min(len(names), len(order[edge])))
            fault(f"{edge} pins differ from the pin order at position {wrong}")
    for corner in range(3):
        if 4 + 2 * corner not in banks or 5 + 2 * corner not in banks:
            continue
        low = banks[4 + 2 * corner].getBBox().xMin()
        high = banks[5 + 2 * corner].getBBox().xMax()
        outside = [name for _, name, box in placed["south"]
                   if name.startswith(f"tri_vertex{corner}[") and not low <= box.xMin() <= high]
        if outside:
            fault(f"{len(outside)} pins of tri_vertex{corner} are not under vertex copy {'ABC'[corner]}")


def check_layers(block, tech):
    max_signal = tech.findLayer(os.environ["MAX_ROUTING_LAYER"]).getRoutingLevel()
    if max_signal != 7 or block.getMaxRoutingLayer() != 7:
        fault(f"signal routing reaches routing level {block.getMaxRoutingLayer()}, not M7")
    if block.getMinLayerForClock() != 6 or block.getMaxLayerForClock() != 7:
        fault(f"clock trunk layers are levels {block.getMinLayerForClock()} to {block.getMaxLayerForClock()}, not M6 to M7")
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        opcode = decoder.next()
        while opcode != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getName() in ("M8", "M9"):
                fault(f"signal net {net.getName()} uses {layer.getName()}")
                break
            opcode = decoder.next()
    for name in ("VDD", "VSS"):
        bterm = block.findBTerm(name)
        layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()} if bterm else set()
        if layers != {"M9"}:
            fault(f"supply pins of {name} are on {sorted(layers)}, expected M9")
    signal_layers_above = {
        swire_box.getTechLayer().getName()
        for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")
        for swire in net.getSWires() for swire_box in swire.getWires() if not swire_box.isVia()
    } & {"M8", "M9"}
    if signal_layers_above:
        fault(f"signal shapes on {sorted(signal_layers_above)}")


def check_reserved(block, tech):
    die = block.getDieArea()
    obstructions = {}
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        obstructions.setdefault(box.getTechLayer().getName(), set()).add(
            (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for layer_name, axis in (("M6", "y"), ("M7", "x")):
        layer = tech.findLayer(layer_name)
        half = layer.getWidth() // 2
        missing = 0
        for track in reserved_tracks(block, layer, axis):
            if axis == "y":
                strip = (die.xMin(), track - half, die.xMax(), track + half)
            else:
                strip = (track - half, die.yMin(), track + half, die.yMax())
            if strip not in obstructions.get(layer_name, set()):
                missing += 1
        if missing:
            fault(f"{missing} reserved {layer_name} tracks have no obstruction")


def signal_pins(master):
    return sum(1 for m in master.getMTerms() if m.getSigType() not in ("POWER", "GROUND"))


def check_padding(block):
    hooks = {os.environ.get(f"{stage}_TCL", "") for stage in ("PRE_GLOBAL_PLACE", "PRE_RESIZE", "PRE_DETAIL_PLACE")}
    if any(not hook.endswith("rules.tcl") for hook in hooks):
        fault("a placement stage does not apply the padding rules")
    rows = {}
    legal = True
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        box = inst.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst))
    site_rows = {row.getBBox().yMin(): row for row in block.getRows()}
    for y, cells in rows.items():
        if y not in site_rows:
            legal = False
            break
    if not legal:
        note("cells are not on rows yet, so padding spacing is judged from detailed placement on")
        return
    site = next(iter(site_rows.values())).getSite().getWidth()
    violations = 0
    for cells in rows.values():
        cells.sort(key=lambda item: item[0])
        for (_, right, inst), (left, _, neighbour) in zip(cells, cells[1:]):
            padded = signal_pins(inst.getMaster()) >= 5 or signal_pins(neighbour.getMaster()) >= 5
            filler = any(c.getMaster().getName().startswith("FILLER") for c in (inst, neighbour))
            if padded and not filler and left - right < site:
                violations += 1
    if violations:
        fault(f"{violations} padded cells have a neighbour within one site")


def clock_source(iterm):
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        iterm = inst.findITerm("CLK") or inst.findITerm("A")
        if iterm is None:
            return None
    return None


def is_buffer(inst):
    return re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) is not None


def scan_loads(net):
    """SI pins and ports reached from a net, through buffers and inverters."""
    pins, ports, pending, seen = [], [], [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        ports += [bterm.getName() for bterm in current.getBTerms()]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                pins.append(inst)
            elif is_buffer(inst):
                pending += [o.getNet() for o in inst.getITerms() if o.isOutputSignal()]
    return pins, ports


def unused_spare(inst):
    """A spare with every input on a tie cell and no output driving a net; a spare
    flop with any input or its output in use is a functional register."""
    if not inst.getName().startswith("spare_"):
        return False
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if iterm.isOutputSignal():
            if net is not None and any(i.isInputSignal() for i in net.getITerms()):
                return False
        elif iterm.isInputSignal():
            drivers = [i.getInst() for i in net.getITerms() if i.isOutputSignal()] if net else []
            if not any(d.getMaster().getName().startswith("TIE") for d in drivers):
                return False
    return True


def check_chains(block):
    flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH") and not unused_spare(i)]
    tie = block.findNet("scan_si_tie")
    if tie is not None:
        note("scan chains are not stitched yet")
        return
    domain = {inst.getName(): clock_source(inst.findITerm("CLK")) for inst in flops}
    seen = set()
    lengths = []
    for chain in range(17):
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        clocks = set()
        last = None
        length = 0
        while True:
            loads, ports = scan_loads(net)
            if len(loads) > 1:
                fault(f"chain {chain} forks after {last.getName() if last else 'its input'}")
            if not loads:
                break
            inst = loads[0]
            if inst.getName() in seen:
                fault(f"chain {chain} loops at {inst.getName()}")
                break
            seen.add(inst.getName())
            clocks.add(domain[inst.getName()])
            last = inst
            length += 1
            net = inst.findITerm("QN").getNet()
        lengths.append(length)
        if last is None or f"scan_out[{chain}]" not in ports:
            fault(f"chain {chain} does not run from scan_in to scan_out")
        if len(clocks) != 1:
            fault(f"chain {chain} crosses clocks {sorted(c or '?' for c in clocks)}")
        elif (chain == 16) != (clocks == {"ring_clk"}):
            fault(f"chain {chain} is in the wrong clock domain")
        if last is not None:
            d_net = last.findITerm("D").getNet()
            drivers = [i.getInst() for i in d_net.getITerms() if i.isOutputSignal()] if d_net else []
            if drivers and drivers[0].getName() in domain and domain[drivers[0].getName()] != domain[last.getName()]:
                fault(f"chain {chain} ends on a synchroniser's first stage")
    print(f"check_floorplan: chains of {lengths} flops")
    if len(seen) != len(flops):
        fault(f"{len(flops) - len(seen)} scan flops are on no chain")


def main():
    results = os.environ["RESULTS_DIR"]
    name = os.environ.get("GLC_CHECK_DB", "3_place.odb")
    database, block = load(os.path.join(results, name))
    tech = database.getTech()
    print(f"check_floorplan: {name}")
    check_utilization(results)
    banks = check_macros(block, tech)
    check_keepouts(block, banks)
    check_pins(block, banks)
    check_layers(block, tech)
    check_reserved(block, tech)
    check_padding(block)
    check_chains(block)
    print(f"check_floorplan: {len(FAULTS)} faults, {len(NOTES)} notes")
    sys.exit(1 if FAULTS else 0)


main()
