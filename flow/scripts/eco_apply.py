"""The repair stage's edits, made on the routed database as the router wrote it.

Reads 5_3_fillcell.odb and the swap list of eco.tcl (5_4_eco_swaps.txt), and
writes 5_route.odb:
- each port's net takes the port's name (the global-route stage puts a buffer
  behind a port on a new net and leaves the port's old net, which may bear the
  port's name, behind the buffer; a netlist written from the database then joins
  the two by name, as sign-off's structure check found on run r8);
- a net that bears an instance's name is renamed, since a netlist cannot hold
  both;
- each listed cell takes its other threshold flavour, which must have the same
  size and pin shapes, so that every wire stays valid.
Nothing else is read or written, so the wires stay as the router wrote them:
each as its own short path, which DEF and the GDS streamed from it draw as the
database does. Run r8 wrote the repair session's database instead, whose
extraction had ordered every wire into long paths, and its DEF and GDS drew
wire ends short of the database's (sign-off's lvs gds/wires and 26,138 DRC
markers beyond a stock block's). Run by ``make ends`` after ``make eco``.
"""

import os

import odb


def name_port_nets(block):
    renamed = 0
    for bterm in block.getBTerms():
        net = bterm.getNet()
        name = bterm.getName()
        if net is None or net.getName() == name:
            continue
        other = block.findNet(name)
        if other is not None:
            base = name.replace("[", "_").replace("]", "") + "_core"
            free = base
            serial = 0
            while block.findNet(free) is not None:
                serial += 1
                free = f"{base}_{serial}"
            if not other.rename(free):
                raise RuntimeError(f"eco_apply: net {name} could not be renamed to {free}")
        old = net.getName()
        if not net.rename(name):
            raise RuntimeError(f"eco_apply: net {old} of port {name} could not be renamed")
        print(f"eco_apply: port {name} on net {old} renamed" +
              (f", the net of that name now {other.getName()}" if other is not None else ""))
        renamed += 1
    print(f"eco_apply: {renamed} port nets renamed")


def name_nets_apart(block):
    # A Verilog netlist cannot hold a wire and a cell of one name, and the spare
    # modules name their tie cell and its net alike (sign-off's netlist read
    # stopped on spare_0_tie).
    renamed = 0
    for net in block.getNets():
        name = net.getName()
        if block.findInst(name) is None:
            continue
        free = f"{name}_net"
        serial = 0
        while block.findNet(free) is not None or block.findInst(free) is not None:
            serial += 1
            free = f"{name}_net_{serial}"
        protected = net.isDoNotTouch()
        net.setDoNotTouch(False)
        if not net.rename(free):
            raise RuntimeError(f"eco_apply: net {name} could not be renamed to {free}")
        net.setDoNotTouch(protected)
        renamed += 1
    print(f"eco_apply: {renamed} nets that bore an instance's name renamed")


def pin_shapes(master):
    shapes = {}
    for mterm in master.getMTerms():
        boxes = []
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        shapes[mterm.getName()] = sorted(boxes)
    return shapes


def apply_swaps(db, block, path):
    if not os.path.exists(path):
        raise RuntimeError(f"eco_apply: no swap list at {path}")
    swapped = 0
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            name, master_name = line.split()
            inst = block.findInst(name)
            master = db.findMaster(master_name)
            if inst is None or master is None:
                raise RuntimeError(f"eco_apply: {line.strip()}: no such instance or master")
            old = inst.getMaster()
            if (old.getWidth() != master.getWidth() or old.getHeight() != master.getHeight()
                    or pin_shapes(old) != pin_shapes(master)):
                raise RuntimeError(f"eco_apply: {name}: {old.getName()} and {master_name} differ in size or pins")
            if not inst.swapMaster(master):
                raise RuntimeError(f"eco_apply: {name} could not take {master_name}")
            swapped += 1
    print(f"eco_apply: {swapped} cells swapped to another threshold flavour")


def main():
    results = os.environ["RESULTS_DIR"]
    db = odb.dbDatabase.create()
    odb.read_db(db, os.path.join(results, "5_3_fillcell.odb"))
    block = db.getChip().getBlock()
    name_port_nets(block)
    name_nets_apart(block)
    apply_swaps(db, block, os.path.join(results, "5_4_eco_swaps.txt"))
    odb.write_db(db, os.path.join(results, "5_route.odb"))
    print("eco_apply: 5_route.odb written")


if __name__ == "__main__":
    main()
