"""Change file of the trial ECO (TRIANGLES_SENT_HIGH) for one glc database.

Run with: openroad -python -exit tests/cases/eco_trial/map.py --db DB [--out FILE] [--placeholders]

Without free spare modules, or with --placeholders, the three modules are written as
spare_K, spare_L and spare_M.
"""

import argparse
import math
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent.parent / "scripts"))
from eco_map import (layout_digest, LIBERTY_DIR, Design, base_name, centroid, change_text, free_modules,  # noqa: E402
                     liberty_functions, nearest, recorded_used, truth_tables)

# anchors, by their register names in the synthesised netlist
# Bit 36 of the shadow and of the snapshot is triangles_sent[31] of the packed counter struct.
# The cell type that synthesis appends after '$' is not matched, since it changes with
# the enables and resets that a base's RTL gives the register.
SHADOW_TOP = "ring_node.shadow[36]"
SNAPSHOT_TOP = "ring_node.snapshot[36]"
ACKNOWLEDGE = "ring_node.snapshot_acknowledge"
REQUEST = "ring_node.ring_sync.data_out[0]"
CORE_RESET = "ring_node.core_reset_ring"
READ_BIT = "ring_node.ring_out_data[0]"
RING_CLOCK_PORT = "ring_clk"

# spare cells of the three modules: K holds the register, L the read path, M the
# decode of packet_register[6:3], with its AOI21 as a NOR2
FLAG_KINDS = ["dff", "nor2", "nand2", "xor2", "ao22", "aoi21"]
READ_KINDS = ["nor2", "nand2", "oai21", "aoi21", "ao22"]
DECODE_KINDS = ["nor2", "aoi21", "nand2"]


def trace_chain(design, net):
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
    return chain


def ring_chain(design, member):
    """Scan flops of the chain that holds member in shift order, with the net on each SI pin."""
    for net, port in sorted(design.ports.items(), key=lambda item: item[1]):
        if port.startswith("scan_in["):
            chain = trace_chain(design, net)
            if any(flop == member for flop, _ in chain):
                return chain
    sys.exit(f"map: no scan chain from a scan_in port holds {member}")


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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--db", required=True, type=Path)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--liberty", type=Path, default=LIBERTY_DIR)
    parser.add_argument("--placeholders", action="store_true", help="write spare_K, spare_L and spare_M")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, str(args.db))
    design = Design(database.getChip().getBlock(), liberty_functions(args.liberty))
    shadow_top, snapshot_top, acknowledge, request, core_reset, read_bit = (
        design.register(name) for name in (SHADOW_TOP, SNAPSHOT_TOP, ACKNOWLEDGE, REQUEST, CORE_RESET, READ_BIT))

    # register outputs
    shadow_n = design.net(shadow_top, "QN")
    snapshot_n = design.net(snapshot_top, "QN")
    acknowledge_n = design.net(acknowledge, "QN")
    request_n = design.net(request, "QN")
    core_reset_n = design.net(core_reset, "QN")
    read_data = design.net(read_bit, "D")

    # modules
    flag_point = centroid([design.places[name] for name in (shadow_top, snapshot_top, acknowledge, request, core_reset)])
    read_point = design.places[read_bit]
    used = recorded_used(change="trial")
    flag_modules = {} if args.placeholders else free_modules(design, FLAG_KINDS, exclude=used)
    read_modules = {} if args.placeholders else free_modules(design, READ_KINDS, exclude=used)
    pairs = [(math.dist(flag_modules[flag], flag_point) + math.dist(read_modules[read], read_point), flag, read)
             for flag in flag_modules for read in read_modules if read != flag]
    decode_modules = {} if args.placeholders else free_modules(design, DECODE_KINDS, exclude=used)
    if args.placeholders or not pairs:
        flag_module, read_module, decode_module = "K", "L", "M"
        decode_point = read_point
    else:
        _, flag_module, read_module = min(pairs)
        flag_point = flag_modules[flag_module]
        read_point = read_modules[read_module]
        others = [(math.dist(decode_modules[decode], read_point), decode)
                  for decode in decode_modules if decode not in (flag_module, read_module)]
        if not others:
            sys.exit(f"map: no free module besides {flag_module} and {read_module} for the decode of packet_register[6:3]")
        _, decode_module = min(others)
        decode_point = decode_modules[decode_module]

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
    points = {32: read_point, 33: read_point, 34: flag_point, 35: decode_point, 36: decode_point, 37: decode_point,
              38: decode_point}
    for bit, point in points.items():
        port = f"ring_in_data[{bit}]"
        leaves = truth_tables([port_nets[port]])
        copies = [net for net in design.search([port_nets[port]], leaves, leaves[port_nets[port]], 2) if net not in design.ports]
        bits[bit] = nearest(design, copies, point, port)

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
    chain = ring_chain(design, shadow_top)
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
    m = f"spare_{decode_module}_"
    new_nets = {
        "eco_triangles_sent_high_n": "register output, inverted",
        "eco_triangles_sent_high_next": "register input",
        "eco_triangles_sent_toggled": "bit 32 after this snapshot",
        "eco_triangles_sent_wrap_n": "shadow_capture with bit 31 falling, low",
        "eco_triangles_sent_top_capture": "shadow_capture with shadow bit 31 set",
        "eco_triangles_sent_high_bit2": "bit 32 and packet_register[2] low",
        "eco_register_3_4_zero": "packet_register[4:3] zero",
        "eco_register_5_6_zero": "packet_register[6:5] zero",
        "eco_register_upper_nonzero": "packet_register[6:3] not zero",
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
            (neighbour, "SI", "eco_triangles_sent_high_n", neighbour_scan),
        ]),
        ("read of register 0x03 into read data bit 0", [
            (k + "aoi21", "A1", bits[34]),
            (k + "aoi21", "A2", bits[34]),
            (k + "aoi21", "B", "eco_triangles_sent_high_n"),
            (k + "aoi21", "Y", "eco_triangles_sent_high_bit2"),
            (m + "nor2", "A", bits[35]),
            (m + "nor2", "B", bits[36]),
            (m + "nor2", "Y", "eco_register_3_4_zero"),
            (m + "aoi21", "A1", bits[37]),
            (m + "aoi21", "A2", bits[37]),
            (m + "aoi21", "B", bits[38]),
            (m + "aoi21", "Y", "eco_register_5_6_zero"),
            (m + "nand2", "A", "eco_register_3_4_zero"),
            (m + "nand2", "B", "eco_register_5_6_zero"),
            (m + "nand2", "Y", "eco_register_upper_nonzero"),
            (l + "nor2", "A", not_read_mine),
            (l + "nor2", "B", "eco_register_upper_nonzero"),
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
            (read_bit, "D", "eco_read_data0", read_data),
        ]),
    ]

    # the change laid over the database and simulated
    if flag_module != "K":
        for _, group in connections:
            for inst, pin, net, *_ in group:
                design.connect(inst, pin, net)
        design.index()
        high_n = "eco_triangles_sent_high_n"
        leaves = truth_tables([capture_n, shadow_n, snapshot_n, flag_reset_n, high_n])
        full = leaves["#full"]
        wrap = ~leaves[capture_n] & ~leaves[shadow_n] & leaves[snapshot_n] & full
        expected = leaves[flag_reset_n] & ~(leaves[high_n] ^ wrap) & full
        if design.evaluate("eco_triangles_sent_high_next", leaves, {}) != expected:
            sys.exit("map: the change does not give the register's next state")
        register = [bits[bit] for bit in range(32, 39)]
        leaves = truth_tables(register + [not_read_mine, read_reset_n, high_n, read_data])
        full = leaves["#full"]
        upper_nonzero = leaves[bits[35]] | leaves[bits[36]] | leaves[bits[37]] | leaves[bits[38]]
        read3 = leaves[bits[32]] & leaves[bits[33]] & ~leaves[bits[34]] & ~upper_nonzero & ~leaves[not_read_mine]
        expected = leaves[read_data] | (read3 & leaves[read_reset_n] & ~leaves[high_n] & full)
        if design.evaluate("eco_read_data0", leaves, {}) != expected:
            sys.exit("map: the change does not give read data bit 0")
        shifted = [flop for flop, _ in ring_chain(design, shadow_top)]
        if len(shifted) != len(chain) + 1 or shifted.index(k + "dff") + 1 != shifted.index(neighbour):
            sys.exit("map: the spare flop is not in the ring chain ahead of its neighbour")
        print(f"map: simulated with the change: next state and read data bit 0 as specified, ring chain of {len(shifted)} flops",
              file=sys.stderr)

    header = [
        "TRIANGLES_SENT_HIGH (ring register 0x03), bit 32 of the triangle count, in spares",
        f"generated by tests/cases/eco_trial/map.py from {args.db.name}"
        + (", modules to be chosen on the base with spares" if flag_module == "K" else ""),
        f"ring chain neighbour {neighbour.replace('[', chr(92) + '[').replace(']', chr(92) + ']')}, leaf clock {clock}",
    ]
    spares = [f"{k}{kind}" for kind in FLAG_KINDS] + [f"{l}{kind}" for kind in READ_KINDS] + [
        f"{m}{kind}" for kind in DECODE_KINDS]
    # K's AO22 is an AND2: its B inputs stay low on the module's tie net
    ties = [(k + "ao22", "B1"), (k + "ao22", "B2")]
    text = change_text(header, layout_digest(database.getChip().getBlock()), spares, new_nets, connections, ties)
    if args.out:
        args.out.write_text(text)
    sys.stdout.write(text)
    if flag_module == "K":
        print("map: spare modules left as placeholders, so the change was not simulated", file=sys.stderr)


main()
