"""Find joins of two pins of a trunk net below M6.

The rule check takes a trunk shape on M1 to M5 as part of a pin's via stack when
its whole rectangle lies within 0.5 um of one pin of the net. A short wire on
those layers that runs from one pin to a second pin close by passes that test,
yet it is a trunk segment, not a via stack. This check joins each trunk net's
shapes on M1 to M5 (wires, the lower boxes of vias, special wiring) into
connected groups, shapes of one layer that overlap or abut and the boxes of one
via belonging together, and reports every group that touches two or more pins
of the net. A pin is touched by a box on one of its own layers that overlaps or
abuts its bounding box. The trunk nets and shapes are the rule check's
(rule_check.py), imported from it.

Pins of one net under 0.3 um apart (gap between bounding boxes) share one via
stack region (specification, Clock trunk): the trunk stage keeps their windows
whole, and a join of such pins is listed but allowed. A join is allowed when
its pins form a chain with every link under that distance; any other join
fails the check.

It also checks that each trunk net is connected: one group of its shapes on
every metal layer must touch all its pins, or the net is listed and the check
fails.

Run with: openroad -no_init -no_splash -python -exit scripts/trunk_joins.py [--db DB] [--out REPORT]
[--nets FILE]; FILE receives the failing nets, one a line, for the trunk stage's
repair rounds (flow/scripts/trunk_confirm.sh)
Exit status 0 when every join is allowed and every trunk net connected, 1
otherwise, 2 when the
database is missing or unreadable or has no trunk net.
"""

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rule_check  # noqa: E402

LOWER = set(rule_check.STACK_LAYERS)
# pins closer than this share one via stack region (trunk stage's merge distance)
SHARED_STACK = 0.3


def touches(a, b):
    return a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def pin_shapes(net):
    """(name, layers, box) of every instance and port pin of the net."""
    pins = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        layers = {geometry.getTechLayer().getName() for mpin in iterm.getMTerm().getMPins()
                  for geometry in mpin.getGeometry() if geometry.getTechLayer() is not None}
        pins.append((f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}", layers,
                     (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        layers = {geometry.getTechLayer().getName() for bpin in bterm.getBPins()
                  for geometry in bpin.getBoxes() if geometry.getTechLayer() is not None}
        pins.append((bterm.getName(), layers, (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return pins


def groups(items):
    """Connected groups of items, each a list of boxes (layer, x0, y0, x1, y1)
    that belong together; two items join when boxes of one layer touch."""
    parent = list(range(len(items)))

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    by_layer = {}
    for index, boxes in enumerate(items):
        for box in boxes:
            by_layer.setdefault(box[0], []).append((box, index))
    for entries in by_layer.values():
        entries.sort(key=lambda e: e[0][1])
        for position, (box, index) in enumerate(entries):
            for other, other_index in entries[position + 1:]:
                if other[1] > box[3]:
                    break
                if touches(box, other):
                    parent[find(index)] = find(other_index)
    result = {}
    for index in range(len(items)):
        result.setdefault(find(index), []).append(index)
    return list(result.values())


def net_groups(net, cache, metals, layers):
    """Connected groups of the net's shapes on the given metal layers, each as
    (boxes, number of shapes, [(pin name, pin box)] touched)."""
    items = []
    shapes = list(rule_check.wire_shapes(net.getWire(), cache)) if net.getWire() is not None else []
    for _, boxes in shapes + list(rule_check.special_shapes(net, cache)):
        kept = [b for b in rule_check.metal_boxes(boxes, metals) if b[0] in layers]
        if kept:
            items.append(kept)
    pins = pin_shapes(net)
    result = []
    for members in groups(items):
        boxes = [b for index in members for b in items[index]]
        touched = sorted({(name, pin) for name, pin_layers, pin in pins
                          if any(b[0] in pin_layers and touches(b, ("",) + pin) for b in boxes)})
        result.append((boxes, len(members), touched))
    return result, pins


def net_joins(net, cache, metals):
    joins = []
    for boxes, count, touched in net_groups(net, cache, metals, LOWER)[0]:
        if len(touched) > 1:
            outline = (min(b[1] for b in boxes), min(b[2] for b in boxes),
                       max(b[3] for b in boxes), max(b[4] for b in boxes))
            layers = "/".join(sorted({b[0] for b in boxes}))
            joins.append(([name for name, _ in touched], layers, outline, count,
                          widest_link([pin for _, pin in touched])))
    return joins


def open_pins(net, cache, metals):
    """Pins of the net outside the group of its shapes on every metal layer
    that touches the most pins (none when one group holds them all)."""
    found, pins = net_groups(net, cache, metals, metals)
    best = max((touched for _, _, touched in found), key=len, default=[])
    held = {name for name, _ in best}
    return sorted(name for name, _, _ in pins if name not in held)


def gap(a, b):
    return max(a[0] - b[2], b[0] - a[2], a[1] - b[3], b[1] - a[3], 0)


def widest_link(pins):
    """The longest link of the shortest chain (minimum spanning tree) that
    holds every pin, by the gap between pin bounding boxes."""
    inside = {0}
    widest = 0
    while len(inside) < len(pins):
        best = min((gap(pins[i], pins[j]), j) for i in inside for j in range(len(pins)) if j not in inside)
        widest = max(widest, best[0])
        inside.add(best[1])
    return widest


def main():
    parser = argparse.ArgumentParser(description="joins of two trunk pins below M6")
    parser.add_argument("--db", default=os.path.join(rule_check.RESULTS, "6_final.odb"))
    parser.add_argument("--out", default=os.path.join(rule_check.ROOT, "build", "rule_check", "trunk_joins.rpt"))
    parser.add_argument("--nets", help="write the failing nets here, one a line (empty on a pass)")
    arguments = parser.parse_args()
    start = time.time()
    try:
        database, block = rule_check.load_database(arguments.db)
        tech = database.getTech()
        metals = {layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
        trunks, _ = rule_check.trunk_nets(block)
    except rule_check.InputError as error:
        print(f"trunk_joins: ERROR {error}", file=sys.stderr)
        return 2
    if not trunks:
        print("trunk_joins: ERROR the database has no trunk net", file=sys.stderr)
        return 2
    dbu = block.getDbUnitsPerMicron()
    cache = {}
    found = []
    unconnected = []
    routed = 0
    for name in trunks:
        net = block.findNet(name)
        if net.getWire() is not None or net.getSWires():
            routed += 1
        for join in net_joins(net, cache, metals):
            found.append((name,) + join)
        missing = open_pins(net, cache, metals)
        if missing:
            unconnected.append((name, missing))
    limit = round(SHARED_STACK * dbu)
    far = [join for join in found if join[-1] >= limit]
    lines = [
        f"trunk joins below M6 of block {block.getName()}",
        "",
        f"database {os.path.abspath(arguments.db)}",
        f"trunk nets {len(trunks)}, {routed} with wiring",
        f"groups of shapes on {'/'.join(rule_check.STACK_LAYERS)} that touch two or more pins of their net: "
        f"{len(found)}",
        f"  allowed, pins chained under {SHARED_STACK} um (shared via stack region): {len(found) - len(far)}",
        f"  not allowed, a link of {SHARED_STACK} um or more: {len(far)}",
        f"trunk nets whose metal shapes do not join all their pins in one group: {len(unconnected)}",
        "",
        "joins not allowed",
    ]

    def describe(join):
        name, touched, layers, outline, count, link = join
        return (f"  {name}: {count} shapes on {layers} at {rule_check.box_text(outline, dbu)} "
                f"join {', '.join(touched)}; pins chained with gaps up to {rule_check.microns(link, dbu)} um")

    lines += [describe(join) for join in far]
    lines += ["", "joins allowed"]
    lines += [describe(join) for join in found if join not in far]
    lines += ["", "trunk nets not connected"]
    lines += [f"  {name}: {', '.join(missing)} outside the group that holds the most pins"
              for name, missing in unconnected]
    verdict = "FAIL" if far or unconnected else "PASS"
    lines.append("")
    lines.append(f"result {verdict} in {time.time() - start:.0f} s")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if arguments.nets:
        failing = sorted({join[0] for join in far} | {name for name, _ in unconnected})
        with open(arguments.nets, "w") as handle:
            handle.write("".join(f"{name}\n" for name in failing))
    print(f"trunk_joins: {len(found)} joins, {len(far)} not allowed, {len(unconnected)} nets not connected, "
          f"{verdict}, report {arguments.out}")
    return 1 if far or unconnected else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"trunk_joins: ERROR {type(error).__name__}: {error}", file=sys.stderr)
        status = 2
    sys.exit(status)
