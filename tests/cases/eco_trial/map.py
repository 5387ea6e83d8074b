"""Change file of the trial ECO (TRIANGLES_SENT_HIGH) for one glc database.

Run with: openroad -python -exit tests/cases/eco_trial/map.py --db DB [--out FILE] [--placeholders]

Without free spare modules, or with --placeholders, the two modules are written as
spare_K and spare_L.
"""

import argparse
import gzip
import math
import os
import re
import sys
from pathlib import Path

import odb

LIBERTY_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"

# anchors, by their names in the synthesised netlist
# Bit 36 of the shadow and of the snapshot is triangles_sent[31] of the packed counter struct.
SHADOW_TOP = "ring_node.shadow[36]$_SDFFE_PP0P_"
SNAPSHOT_TOP = "ring_node.snapshot[36]$_DFF_P_"
ACKNOWLEDGE = "ring_node.snapshot_acknowledge$_SDFF_PP0_"
REQUEST = "ring_node.ring_sync.data_out[0]$_DFF_P_"
CORE_RESET = "ring_node.core_reset_ring$_DFF_P_"
READ_BIT = "ring_node.ring_out_data[0]$_DFFE_PP_"
RING_CHAIN_PORT = "scan_in[16]"
RING_CLOCK_PORT = "ring_clk"

# spare cells of the two modules: K holds the register, L the read path
FLAG_KINDS = ["dff", "nor2", "nand2", "xor2", "ao22", "aoi21"]
READ_KINDS = ["nor2", "nand2", "oai21", "aoi21", "ao22"]

SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL|ASYNC)")


def base_name(master):
    return master.split("_ASAP7")[0]


def liberty_functions(directory):
    functions = {}
    files = sorted(directory.glob("asap7sc7p5t_*_RVT_TT_*.lib*"))
    if not files:
        sys.exit(f"map: no ASAP7 Liberty files in {directory}")
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*(cell|pin)\s*\(\s*\"?(\w+)|\s*(function)\s*:\s*\"([^\"]*)\"", line)
                if not match:
                    continue
                key, value = (match.group(1), match.group(2)) if match.group(1) else (match.group(3), match.group(4))
                if key == "cell":
                    cell = base_name(value.strip())
                elif key == "pin":
                    pin = value.strip()
                elif cell and pin:
                    functions[(cell, pin)] = value.strip()
    return functions


class Design:
    """Connectivity and places of one database, with pin moves laid over it."""

    def __init__(self, block, functions):
        self.functions = functions
        self.dbu = block.getDbUnitsPerMicron()
        self.insts = {}
        self.places = {}
        for inst in block.getInsts():
            pins = {}
            for iterm in inst.getITerms():
                mterm = iterm.getMTerm()
                if mterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                pins[mterm.getName()] = (net.getName() if net else None, iterm.isOutputSignal())
            name = inst.getName().replace("\\", "")
            self.insts[name] = (inst.getMaster().getName(), pins)
            box = inst.getBBox()
            self.places[name] = ((box.xMin() + box.xMax()) / 2 / self.dbu, (box.yMin() + box.yMax()) / 2 / self.dbu)
        self.ports = {}
        for bterm in block.getBTerms():
            net = bterm.getNet()
            if net:
                self.ports[net.getName()] = bterm.getName()
        self.index()

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.insts.items():
            for pin, (net, output) in pins.items():
                if net is None:
                    continue
                if output:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def net(self, inst, pin):
        if inst not in self.insts:
            sys.exit(f"map: no instance {inst} in the database")
        return self.insts[inst][1][pin][0]

    def connect(self, inst, pin, net):
        output = self.insts[inst][1][pin][1]
        self.insts[inst][1][pin] = (net, output)

    def combinational(self, inst):
        master = self.insts[inst][0]
        return not SEQUENTIAL.match(master) and (base_name(master), "Y") in self.functions

    def distance(self, point, net):
        places = [self.places[name] for name, _ in self.loads.get(net, [])]
        if net in self.driver:
            places.append(self.places[self.driver[net][0]])
        return min(math.dist(point, place) for place in places) if places else math.inf

    def evaluate(self, net, leaves, memo, depth=16):
        """Truth table of net over the leaf nets, or None when its cone leaves them."""
        if net in leaves:
            return leaves[net]
        if net in memo:
            return memo[net]
        memo[net] = None
        if net not in self.driver or depth == 0:
            return None
        inst, pin = self.driver[net]
        master, pins = self.insts[inst]
        function = self.functions.get((base_name(master), pin))
        if SEQUENTIAL.match(master) or function is None:
            return None
        full = leaves["#full"]
        values = {}
        for name in set(re.findall(r"[A-Za-z_]\w*", function)):
            value = self.evaluate(pins[name][0], leaves, memo, depth - 1) if name in pins else None
            if value is None:
                return None
            values[name] = value
        expression = re.sub(r"[A-Za-z_]\w*", lambda m: f"v['{m.group(0)}']", function)
        expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        memo[net] = eval(expression, {}, {"v": values}) & full
        return memo[net]

    def search(self, seeds, leaves, target, depth):
        """Nets within depth gates after the seeds whose function is the target."""
        found = []
        frontier = list(seeds)
        seen = set()
        memo = {}
        for _ in range(depth + 1):
            following = []
            for net in frontier:
                if net is None or net in seen:
                    continue
                seen.add(net)
                if self.evaluate(net, leaves, memo) == target:
                    found.append(net)
                for inst, _ in self.loads.get(net, []):
                    if self.combinational(inst):
                        following += [out for out, output in self.insts[inst][1].values() if output]
            frontier = following
        return found


def truth_tables(names):
    """Exhaustive patterns, bit j of leaf i being bit i of j."""
    size = 1 << len(names)
    full = (1 << size) - 1
    leaves = {"#full": full}
    for position, name in enumerate(names):
        half = 1 << position
        unit = ((1 << half) - 1) << half
        leaves[name] = unit * (full // ((1 << (2 * half)) - 1))
    return leaves


def nearest(design, candidates, point, what):
    if not candidates:
        sys.exit(f"map: no net in the database carries {what}")
    return min(candidates, key=lambda net: (design.distance(point, net), net))


def centroid(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def ring_chain(design):
    """Scan flops of the ring chain in shift order, with the net on each SI pin."""
    net = next((net for net, port in design.ports.items() if port == RING_CHAIN_PORT), None)
    chain = []
    while net is not None:
        loads = design.loads.get(net, [])
        flops = [inst for inst, pin in loads if pin == "SI"]
        buffers = [inst for inst, pin in loads if pin == "A" and base_name(design.insts[inst][0]).startswith("BUF")]
        if flops:
            chain.append((flops[0], net))
            net = design.net(flops[0], "QN")
        elif buffers:
            net = design.net(buffers[0], "Y")
        else:
            break
    if not chain:
        sys.exit(f"map: no scan chain starts at {RING_CHAIN_PORT}")
    return chain


def clock_root(design, net):
    for _ in range(40):
        if net in design.ports:
            return design.ports[net]
        if net not in design.driver:
            return None
        inst, _ = design.driver[net]
        inputs = [net for net, output in design.insts[inst][1].values() if not output]
        if len(inputs) != 1:
            return None
        net = inputs[0]
    return None


def free_modules(design, kinds):
    modules = {}
    for name in design.insts:
        match = re.fullmatch(r"spare_(\d+)_(\w+)", name)
        if match:
            modules.setdefault(int(match.group(1)), {})[match.group(2)] = name
    free = {}
    for number, cells in modules.items():
        tie = design.insts[cells["tie"]][1].get("L", (None, True))[0] if "tie" in cells else None
        usable = all(kind in cells for kind in kinds)
        for kind in kinds:
            if not usable:
                break
            for net, output in design.insts[cells[kind]][1].values():
                if (output and net is not None) or (not output and net != tie):
                    usable = False
        if usable:
            free[number] = design.places[cells["dff"]] if "dff" in cells else centroid(
                [design.places[cell] for cell in cells.values()])
    return free


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--db", required=True, type=Path)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--liberty", type=Path, default=LIBERTY_DIR)
    parser.add_argument("--placeholders", action="store_true", help="write spare_K and spare_L")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, str(args.db))
    design = Design(database.getChip().getBlock(), liberty_functions(args.liberty))

    # register outputs
    shadow_n = design.net(SHADOW_TOP, "QN")
    snapshot_n = design.net(SNAPSHOT_TOP, "QN")
    acknowledge_n = design.net(ACKNOWLEDGE, "QN")
    request_n = design.net(REQUEST, "QN")
    core_reset_n = design.net(CORE_RESET, "QN")
    read_data = design.net(READ_BIT, "D")

    # modules
    flag_point = centroid([design.places[name] for name in (SHADOW_TOP, SNAPSHOT_TOP, ACKNOWLEDGE, REQUEST, CORE_RESET)])
    read_point = design.places[READ_BIT]
    flag_modules = {} if args.placeholders else free_modules(design, FLAG_KINDS)
    read_modules = {} if args.placeholders else free_modules(design, READ_KINDS)
    pairs = [(math.dist(flag_modules[flag], flag_point) + math.dist(read_modules[read], read_point), flag, read)
             for flag in flag_modules for read in read_modules if read != flag]
    if args.placeholders or not pairs:
        flag_module, read_module = "K", "L"
    else:
        _, flag_module, read_module = min(pairs)
        flag_point = flag_modules[flag_module]
        read_point = read_modules[read_module]

    # nets read, each found by its function
    # shadow_capture low: the synchronised snapshot request is low or already acknowledged
    leaves = truth_tables([acknowledge_n, request_n])
    target = leaves[request_n] | ~leaves[acknowledge_n] & leaves["#full"]
    capture_n = nearest(design, design.search([acknowledge_n], leaves, target, 3), flag_point, "shadow_capture low")
    leaves = truth_tables([core_reset_n])
    reset_copies = design.search([core_reset_n], leaves, leaves[core_reset_n], 4)
    flag_reset_n = nearest(design, reset_copies, flag_point, "core_reset_ring low")
    read_reset_n = nearest(design, reset_copies, read_point, "core_reset_ring low")

    port_nets = {port: net for net, port in design.ports.items()}
    bits = {}
    for bit in (32, 33, 34):
        port = f"ring_in_data[{bit}]"
        leaves = truth_tables([port_nets[port]])
        copies = [net for net in design.search([port_nets[port]], leaves, leaves[port_nets[port]], 2) if net not in design.ports]
        bits[bit] = nearest(design, copies, flag_point if bit == 34 else read_point, port)

    upper = [port_nets[f"ring_in_data[{bit}]"] for bit in (35, 36, 37, 38)]
    leaves = truth_tables(upper)
    target = leaves[upper[0]] | leaves[upper[1]] | leaves[upper[2]] | leaves[upper[3]]
    upper_nonzero = nearest(design, design.search(upper[:1], leaves, target, 3), read_point, "packet_register[6:3] != 0")

    # not a read of this node: op[0] set, or not packet_mine
    names = ["ring_in_valid"] + [f"ring_in_data[{bit}]" for bit in range(39, 48)] + [f"ring_node_id[{bit}]" for bit in range(7)]
    nets = [port_nets[name] for name in names]
    leaves = truth_tables(nets)
    match = leaves["#full"]
    for bit in range(7):
        match &= ~(leaves[nets[1 + bit]] ^ leaves[nets[10 + bit]])
    mine = leaves[nets[0]] & ~leaves[nets[9]] & match & leaves["#full"]
    not_read = leaves[nets[8]] | (~mine & leaves["#full"])
    not_read_mine = nearest(design, design.search([port_nets["ring_in_data[46]"]], leaves, not_read, 3),
                            read_point, "packet_op[0] || !packet_mine")

    # scan neighbour on the ring chain, sharing its leaf clock
    chain = ring_chain(design)
    candidates = []
    for flop, scan_net in chain:
        clock = design.net(flop, "CLK")
        if flop.startswith("spare_") or clock_root(design, clock) != RING_CLOCK_PORT:
            continue
        previous = design.places[design.driver[scan_net][0]] if scan_net in design.driver else design.places[flop]
        candidates.append((math.dist(flag_point, design.places[flop]) + math.dist(flag_point, previous), flop, scan_net))
    if not candidates:
        sys.exit("map: no ring-clocked flop on the ring chain")
    _, neighbour, neighbour_scan = min(candidates)
    clock = design.net(neighbour, "CLK")
    scan_enable = design.net(neighbour, "SE")

    # change
    k = f"spare_{flag_module}_"
    l = f"spare_{read_module}_"
    new_nets = {
        "eco_triangles_sent_high_n": "register output, inverted",
        "eco_triangles_sent_high_next": "register input",
        "eco_triangles_sent_toggled": "bit 32 after this snapshot",
        "eco_triangles_sent_wrap_n": "shadow_capture with bit 31 falling, low",
        "eco_triangles_sent_top_capture": "shadow_capture with shadow bit 31 set",
        "eco_triangles_sent_high_bit2": "bit 32 and packet_register[2] low",
        "eco_read_upper_zero": "read of this node with packet_register[6:3] zero",
        "eco_register_low_pair_n": "packet_register[1:0] not 3",
        "eco_read_live_n": "such a read outside core reset, low",
        "eco_read_register3": "read of register 0x03 outside core reset",
        "eco_read_data0": "read data bit 0 with TRIANGLES_SENT_HIGH",
    }
    connections = [
        ("register and its next state", [
            (k + "dff", "QN", "eco_triangles_sent_high_n"),
            (k + "dff", "D", "eco_triangles_sent_high_next"),
            (k + "dff", "CLK", clock),
            (k + "nor2", "A", capture_n),
            (k + "nor2", "B", shadow_n),
            (k + "nor2", "Y", "eco_triangles_sent_top_capture"),
            (k + "nand2", "A", "eco_triangles_sent_top_capture"),
            (k + "nand2", "B", snapshot_n),
            (k + "nand2", "Y", "eco_triangles_sent_wrap_n"),
            (k + "xor2", "A", "eco_triangles_sent_high_n"),
            (k + "xor2", "B", "eco_triangles_sent_wrap_n"),
            (k + "xor2", "Y", "eco_triangles_sent_toggled"),
            (k + "ao22", "A1", flag_reset_n),
            (k + "ao22", "A2", "eco_triangles_sent_toggled"),
            (k + "ao22", "Y", "eco_triangles_sent_high_next"),
        ]),
        ("scan, between the neighbour and the flop before it", [
            (k + "dff", "SI", neighbour_scan),
            (k + "dff", "SE", scan_enable),
            (neighbour, "SI", "eco_triangles_sent_high_n"),
        ]),
        ("read of register 0x03 into read data bit 0", [
            (k + "aoi21", "A1", bits[34]),
            (k + "aoi21", "A2", bits[34]),
            (k + "aoi21", "B", "eco_triangles_sent_high_n"),
            (k + "aoi21", "Y", "eco_triangles_sent_high_bit2"),
            (l + "nor2", "A", not_read_mine),
            (l + "nor2", "B", upper_nonzero),
            (l + "nor2", "Y", "eco_read_upper_zero"),
            (l + "nand2", "A", bits[33]),
            (l + "nand2", "B", bits[32]),
            (l + "nand2", "Y", "eco_register_low_pair_n"),
            (l + "oai21", "A1", "eco_read_upper_zero"),
            (l + "oai21", "A2", "eco_read_upper_zero"),
            (l + "oai21", "B", read_reset_n),
            (l + "oai21", "Y", "eco_read_live_n"),
            (l + "aoi21", "A1", "eco_read_live_n"),
            (l + "aoi21", "A2", "eco_read_live_n"),
            (l + "aoi21", "B", "eco_register_low_pair_n"),
            (l + "aoi21", "Y", "eco_read_register3"),
            (l + "ao22", "A1", "eco_read_register3"),
            (l + "ao22", "A2", "eco_triangles_sent_high_bit2"),
            (l + "ao22", "B1", read_data),
            (l + "ao22", "B2", read_data),
            (l + "ao22", "Y", "eco_read_data0"),
            (READ_BIT, "D", "eco_read_data0"),
        ]),
    ]

    # the change laid over the database and simulated
    if flag_module != "K":
        for _, group in connections:
            for inst, pin, net in group:
                design.connect(inst, pin, net)
        design.index()
        high_n = "eco_triangles_sent_high_n"
        leaves = truth_tables([capture_n, shadow_n, snapshot_n, flag_reset_n, high_n])
        full = leaves["#full"]
        wrap = ~leaves[capture_n] & ~leaves[shadow_n] & leaves[snapshot_n] & full
        expected = leaves[flag_reset_n] & ~(leaves[high_n] ^ wrap) & full
        if design.evaluate("eco_triangles_sent_high_next", leaves, {}) != expected:
            sys.exit("map: the change does not give the register's next state")
        register = [bits[32], bits[33], bits[34], upper_nonzero, not_read_mine, read_reset_n, high_n, read_data]
        leaves = truth_tables(register)
        full = leaves["#full"]
        read3 = leaves[bits[32]] & leaves[bits[33]] & ~leaves[bits[34]] & ~leaves[upper_nonzero] & ~leaves[not_read_mine]
        expected = leaves[read_data] | (read3 & leaves[read_reset_n] & ~leaves[high_n] & full)
        if design.evaluate("eco_read_data0", leaves, {}) != expected:
            sys.exit("map: the change does not give read data bit 0")
        shifted = [flop for flop, _ in ring_chain(design)]
        if len(shifted) != len(chain) + 1 or shifted.index(k + "dff") + 1 != shifted.index(neighbour):
            sys.exit("map: the spare flop is not in the ring chain ahead of its neighbour")
        print(f"map: simulated with the change: next state and read data bit 0 as specified, ring chain of {len(shifted)} flops",
              file=sys.stderr)

    lines = [
        f"# TRIANGLES_SENT_HIGH (ring register 0x03), bit 32 of the triangle count, in spares",
        f"# generated by tests/cases/eco_trial/map.py from {args.db.name}"
        + (", modules to be chosen on the base with spares" if flag_module == "K" else ""),
        f"# ring chain neighbour {neighbour.replace('[', chr(92) + '[').replace(']', chr(92) + ']')}, leaf clock {clock}",
        "",
    ]
    lines += [f"spare {k}{kind}" for kind in FLAG_KINDS] + [f"spare {l}{kind}" for kind in READ_KINDS] + [""]
    lines += [f"net {name:34s} # {meaning}" for name, meaning in new_nets.items()]
    for title, group in connections:
        lines += ["", f"# {title}"]
        for inst, pin, net in group:
            name = inst if inst.startswith("spare_") else inst.replace("[", "\\[").replace("]", "\\]")
            lines.append(f"connect {name} {pin} {net}")
    text = "\n".join(lines) + "\n"
    if args.out:
        args.out.write_text(text)
    sys.stdout.write(text)
    if flag_module == "K":
        print("map: spare modules left as placeholders, so the change was not simulated", file=sys.stderr)


main()
