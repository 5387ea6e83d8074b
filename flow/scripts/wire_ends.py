"""Wire ends written as the router drew them.

The detailed router sometimes ends a path (or starts one) with a short collinear
step after (before) a pin point: a segment to point P, then a step of d < w/2 to the end point Q with
an extension e at Q (run r8: 49 such ends on M2, d = 3 nm, e = 0). The database
draws each segment with its own half-width extension at P, so its metal reaches
w/2 - d beyond Q, while DEF, and the GDS streamed from it, end the path at Q
plus e. Sign-off then finds the database's last nanometres missing from the GDS.
This step sets the extension at Q to w/2 - d for each such end, which leaves the
database's metal as it was (each wire is checked for that) and makes the DEF and
GDS draw it too.

Run by the repair stage on 5_route.odb (``make eco``); writes it back.
"""

import os
import sys

import odb

D = odb.dbWireDecoder


def decode(wire):
    """The wire's operations as a list of (op, values)."""
    dec = D()
    dec.begin(wire)
    ops = []
    while True:
        op = dec.next()
        if op == D.END_DECODE:
            return ops
        if op == D.PATH:
            ops.append((op, dict(layer=dec.getLayer(), type=dec.getWireType(), rule=None)))
        elif op == D.JUNCTION:
            ops.append((op, dict(junction=dec.getJunctionValue(), layer=dec.getLayer(), type=dec.getWireType(),
                                 rule=None)))
        elif op == D.SHORT:
            ops.append((op, dict(junction=dec.getJunctionValue(), layer=dec.getLayer(),
                                 type=dec.getWireType(), rule=None)))
        elif op == D.VWIRE:
            ops.append((op, dict(junction=dec.getJunctionValue(), layer=dec.getLayer(),
                                 type=dec.getWireType(), rule=None)))
        elif op == D.RULE:
            # a rule belongs to the path that it follows
            ops[-1][1]["rule"] = dec.getRule()
        elif op == D.POINT:
            ops.append((op, dict(point=dec.getPoint(), id=dec.getJunctionId())))
        elif op == D.POINT_EXT:
            ops.append((op, dict(point=dec.getPoint_ext(), id=dec.getJunctionId())))
        elif op == D.TECH_VIA:
            ops.append((op, dict(via=dec.getTechVia(), id=dec.getJunctionId())))
        elif op == D.VIA:
            ops.append((op, dict(via=dec.getVia(), id=dec.getJunctionId())))
        elif op == D.RECT:
            ops.append((op, dict(rect=dec.getRect())))
        elif op == D.ITERM:
            ops.append((op, dict(iterm=dec.getITerm())))
        elif op == D.BTERM:
            ops.append((op, dict(bterm=dec.getBTerm())))
        else:
            raise RuntimeError(f"wire_ends: opcode {op} not handled on net {wire.getNet().getName()}")


def fix_ends(ops, block):
    """Extensions set at short collinear path ends; returns the count."""
    fixed = 0
    layer = None
    previous = None  # last point of the path
    first = None  # the path's first point, while no other point has followed it
    for index, (op, values) in enumerate(ops):
        if op in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            # a branch starts on the layer of the point that it leaves
            layer = values["layer"]
            previous = None
            first = "next"
        elif op in (D.TECH_VIA, D.VIA):
            first = None
            # the path goes on from the via on its other layer
            via = values["via"]
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            if layer is not None and layer.getName() == bottom.getName():
                layer = top
            elif layer is not None and layer.getName() == top.getName():
                layer = bottom
            else:
                layer = None
        elif op == D.POINT:
            # the same step at a path's start: a first point with an extension
            # short of the next segment's
            if isinstance(first, int) and layer is not None:
                start = ops[first][1]
                sx, sy, ext = start["point"]
                x, y = values["point"][:2]
                if sx == x or sy == y:
                    d = abs(x - sx) + abs(y - sy)
                    half = layer.getWidth() // 2
                    if 0 < d < half and ext < half - d:
                        start["point"] = (sx, sy, half - d)
                        fixed += 1
            first = None
            previous = values["point"][:2]
        elif op == D.POINT_EXT:
            x, y, ext = values["point"]
            first = index if first == "next" else None
            last = index == len(ops) - 1 or ops[index + 1][0] in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE, D.ITERM, D.BTERM)
            if previous is not None and layer is not None and last:
                px, py = previous
                if px == x or py == y:
                    d = abs(x - px) + abs(y - py)
                    half = layer.getWidth() // 2
                    if 0 < d < half and ext < half - d:
                        values["point"] = (x, y, half - d)
                        fixed += 1
            previous = (x, y)
    return fixed


def encode(wire, ops):
    """The wire written again from the operations."""
    enc = odb.dbWireEncoder()
    enc.begin(wire)
    ids = {}
    for op, values in ops:
        if op == D.PATH:
            if values["rule"] is not None:
                enc.newPath(values["layer"], values["type"], values["rule"])
            else:
                enc.newPath(values["layer"], values["type"])
        elif op == D.JUNCTION:
            junction = ids[values["junction"]]
            if values["rule"] is not None:
                enc.newPath(junction, values["type"], values["rule"])
            else:
                enc.newPath(junction, values["type"])
        elif op == D.SHORT:
            junction = ids[values["junction"]]
            if values["rule"] is not None:
                enc.newPathShort(junction, values["layer"], values["type"], values["rule"])
            else:
                enc.newPathShort(junction, values["layer"], values["type"])
        elif op == D.VWIRE:
            junction = ids[values["junction"]]
            if values["rule"] is not None:
                enc.newPathVirtualWire(junction, values["layer"], values["type"], values["rule"])
            else:
                enc.newPathVirtualWire(junction, values["layer"], values["type"])
        elif op == D.POINT:
            x, y = values["point"][:2]
            ids[values["id"]] = enc.addPoint(x, y)
        elif op == D.POINT_EXT:
            x, y, ext = values["point"]
            ids[values["id"]] = enc.addPoint(x, y, ext)
        elif op == D.TECH_VIA:
            ids[values["id"]] = enc.addTechVia(values["via"])
        elif op == D.VIA:
            ids[values["id"]] = enc.addVia(values["via"])
        elif op == D.RECT:
            enc.addRect(*values["rect"])
        elif op == D.ITERM:
            enc.addITerm(values["iterm"])
        elif op == D.BTERM:
            enc.addBTerm(values["bterm"])
    enc.end()


def shapes(wire):
    """The database's drawn shapes of a wire, as a sorted list."""
    found = []
    it = odb.dbWirePathItr()
    it.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while it.getNextPath(path):
        while it.getNextShape(shape):
            box = shape.shape.getBox()
            found.append((shape.layer.getName() if shape.layer else "", box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(found)


def covered(shapes_a, shapes_b):
    """Each shape of a lies within one shape of b on its layer, so the metal
    of a is no more than that of b."""
    for layer, x1, y1, x2, y2 in shapes_a:
        if not any(l == layer and bx1 <= x1 and by1 <= y1 and x2 <= bx2 and y2 <= by2
                   for l, bx1, by1, bx2, by2 in shapes_b):
            return False
    return True


def main():
    results = os.environ["RESULTS_DIR"]
    database = os.path.join(results, sys.argv[1] if len(sys.argv) > 1 else "5_route.odb")
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    nets = 0
    ends = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        ops = decode(wire)
        fixed = fix_ends(ops, block)
        if fixed == 0:
            continue
        before = shapes(wire)
        encode(wire, ops)
        after = shapes(wire)
        if not (covered(after, before) and covered(before, after)):
            raise RuntimeError(f"wire_ends: the drawn metal of {net.getName()} changed")
        nets += 1
        ends += fixed
        print(f"wire_ends: {net.getName()}: {fixed} end(s)")
    print(f"wire_ends: {ends} path ends on {nets} nets given the extension that their metal has")
    odb.write_db(db, database)


main()
