"""Compare a metal-only ECO's routed database with the base it started from.

Run with: openroad -no_init -no_splash -python -exit scripts/eco_wiring_compare.py --base BASE.odb --eco ECO.odb
    --rerouted NETS.txt --out REPORT
NETS.txt names the nets whose wiring the ECO took off for the route (the nets
that the change gave or took a pin, and any unwired for pin access), one a
line. Every other net's wiring, every supply net's special wiring and every cell is
compared by geometry (the order of the router's paths does not count).
Exit status 0 when no cell changed, every rerouted net is routed and the trunk
nets and supply nets are unchanged, 1 when any of that fails, 2 when an input
is missing or cannot be read. Other signal nets that the router moved are
listed, and do not fail.
"""

import argparse
import collections
import os
import sys

import odb

TRUNK_LAYERS = {"M6", "M7"}
LISTED = 20


class InputError(Exception):
    pass


def load(path):
    if not os.path.isfile(path):
        raise InputError(f"database {path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise InputError(f"database {path} holds no block")
    return database.getChip().getBlock()


def via_boxes(via, cache):
    key = (isinstance(via, odb.dbTechVia), via.getName())
    if key not in cache:
        cache[key] = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                      for box in via.getBoxes()]
    return cache[key]


# wiring as a multiset of shapes: (layer, box) for segments, (via, x, y) for vias
def wire_shapes(net, cache):
    shapes = collections.Counter()
    layers = set()
    wire = net.getWire()
    if wire is None:
        return shapes, layers
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                shapes[("via", via.getName(), x, y)] += 1
                layers.update(box[0] for box in via_boxes(via, cache))
            else:
                layer = shape.getTechLayer().getName()
                shapes[(layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())] += 1
                layers.add(layer)
    return shapes, layers


def special_shapes(net):
    shapes = collections.Counter()
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                x, y = sbox.getViaXY()
                shapes[("via", via.getName(), x, y)] += 1
            else:
                shapes[(sbox.getTechLayer().getName(), sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())] += 1
    return shapes


def cells(block):
    return {inst.getName(): (inst.getMaster().getName(), inst.getLocation()[0], inst.getLocation()[1],
                             inst.getOrient(), inst.getPlacementStatus())
            for inst in block.getInsts()}


def layer_text(layers):
    return "/".join(sorted(layers)) or "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--rerouted", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.rerouted):
        raise InputError(f"net list {arguments.rerouted} is missing")
    with open(arguments.rerouted) as handle:
        rerouted = {line.strip() for line in handle if line.strip()}
    base = load(arguments.base)
    eco = load(arguments.eco)
    failures = []
    lines = [f"wiring of {arguments.eco}", f"against the base {arguments.base}", ""]

    # cells
    before = cells(base)
    after = cells(eco)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(n for n in set(before) & set(after) if before[n][0] != after[n][0])
    moved = sorted(n for n in set(before) & set(after) if before[n][1:] != after[n][1:])
    lines.append(f"cells: {len(before)} in the base, {len(added)} added, {len(removed)} removed, "
                 f"{len(resized)} resized, {len(moved)} moved or turned (fill included)")
    for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        if names:
            failures.append(f"{len(names)} cells {kind}, first {names[0]}")
            lines.extend(f"  {kind} {name}" for name in names[:LISTED])

    # signal nets
    cache = {}
    base_nets = {net.getName(): net for net in base.getNets() if not net.isSpecial()}
    eco_nets = {net.getName(): net for net in eco.getNets() if not net.isSpecial()}
    missing = sorted(rerouted - set(eco_nets))
    if missing:
        failures.append(f"{len(missing)} rerouted nets are not in the ECO database, first {missing[0]}")
    rows = []
    unrouted = []
    for name in sorted(rerouted & set(eco_nets)):
        shapes, layers = wire_shapes(eco_nets[name], cache)
        pins = len(eco_nets[name].getITerms()) + len(eco_nets[name].getBTerms())
        if not shapes and pins > 1:
            unrouted.append(name)
        old = sum(wire_shapes(base_nets[name], cache)[0].values()) if name in base_nets else 0
        rows.append(f"  {name}: {pins} pins, {old} shapes in the base, {sum(shapes.values())} now on "
                        f"{layer_text(layers)}")
    lines.append(f"rerouted nets: {len(rerouted)}, {len(unrouted)} without wiring")
    lines.extend(rows)
    if unrouted:
        failures.append(f"{len(unrouted)} rerouted nets have no wiring, first {unrouted[0]}")

    gone = sorted(set(base_nets) - set(eco_nets) - rerouted)
    new = sorted(set(eco_nets) - set(base_nets) - rerouted)
    if gone or new:
        failures.append(f"{len(gone)} nets lost and {len(new)} nets gained outside the change")
    changed = []
    trunk_changed = []
    trunk_count = 0
    for name in sorted(set(base_nets) & set(eco_nets) - rerouted):
        old_net = base_nets[name]
        new_net = eco_nets[name]
        trunk = old_net.getWireType() == "FIXED"
        trunk_count += trunk
        old_shapes, _ = wire_shapes(old_net, cache)
        new_shapes, _ = wire_shapes(new_net, cache)
        if old_shapes == new_shapes and old_net.getWireType() == new_net.getWireType():
            continue
        lost = old_shapes - new_shapes
        gained = new_shapes - old_shapes
        layers = {key[0] for key in list(lost) + list(gained) if key[0] != "via"}
        vias = {key[1] for key in list(lost) + list(gained) if key[0] == "via"}
        text = (f"  {name}: {sum(lost.values())} shapes gone, {sum(gained.values())} new, on "
                f"{layer_text(layers | vias)}, wiring {old_net.getWireType()} now {new_net.getWireType()}")
        if trunk:
            off = {key[0] for key in gained if key[0] != "via"} - TRUNK_LAYERS
            trunk_changed.append(text + (f", new shapes off M6/M7 on {layer_text(off)}" if off else ""))
        else:
            changed.append(text)
    lines.append(f"other nets: {len(base_nets) - len(rerouted & set(base_nets))}, "
                 f"{len(changed)} with wiring moved by the router")
    lines.extend(changed[:LISTED])
    if len(changed) > LISTED:
        lines.append(f"  ... {len(changed) - LISTED} more")
    lines.append(f"trunk nets (FIXED wiring in the base): {trunk_count}, {len(trunk_changed)} changed")
    lines.extend(trunk_changed[:LISTED])
    if trunk_changed:
        failures.append(f"{len(trunk_changed)} trunk nets changed")

    # supply network and obstructions
    base_special = {net.getName(): net for net in base.getNets() if net.isSpecial()}
    eco_special = {net.getName(): net for net in eco.getNets() if net.isSpecial()}
    if set(base_special) != set(eco_special):
        failures.append("the special nets differ")
    for name in sorted(set(base_special) & set(eco_special)):
        old_shapes = special_shapes(base_special[name])
        new_shapes = special_shapes(eco_special[name])
        lost = sum((old_shapes - new_shapes).values())
        gained = sum((new_shapes - old_shapes).values())
        lines.append(f"special net {name}: {sum(old_shapes.values())} shapes, {lost} gone, {gained} new")
        if lost or gained:
            failures.append(f"special net {name} changed")
    old_obstructions = sorted((o.getBBox().getTechLayer().getName(), o.getBBox().xMin(), o.getBBox().yMin(),
                               o.getBBox().xMax(), o.getBBox().yMax()) for o in base.getObstructions())
    new_obstructions = sorted((o.getBBox().getTechLayer().getName(), o.getBBox().xMin(), o.getBBox().yMin(),
                               o.getBBox().xMax(), o.getBBox().yMax()) for o in eco.getObstructions())
    lines.append(f"obstructions: {len(old_obstructions)} in the base, {len(new_obstructions)} now")
    if old_obstructions != new_obstructions:
        failures.append("the obstructions differ")

    lines.append("")
    if failures:
        lines.extend(f"FAIL {failure}" for failure in failures)
    lines.append(f"result {'FAIL' if failures else 'PASS'}")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[3:]:
        if not line.startswith("  "):
            print(f"eco_wiring_compare: {line}")
    return 1 if failures else 0


# A damaged database aborts the reader inside OpenROAD instead of raising, so
# the comparison runs in a child process.
def guarded():
    sys.stdout.flush()
    child = os.fork()
    if child == 0:
        try:
            status = main()
        except InputError as error:
            print(f"eco_wiring_compare: ERROR {error}", file=sys.stderr)
            status = 2
        except Exception as error:
            print(f"eco_wiring_compare: ERROR {type(error).__name__}: {error}", file=sys.stderr)
            status = 2
        sys.stdout.flush()
        sys.stderr.flush()
        os._exit(status)
    _, status = os.waitpid(child, 0)
    if os.WIFEXITED(status) and os.WEXITSTATUS(status) in (0, 1, 2):
        return os.WEXITSTATUS(status)
    print("eco_wiring_compare: ERROR the comparison ended abnormally", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(guarded())
