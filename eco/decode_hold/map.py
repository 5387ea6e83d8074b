"""Change file of DECODE_CYCLES held by counter_enable, from the synthesised new RTL and the base.

Run with: openroad -no_init -no_splash -python -exit eco/decode_hold/map.py \
            --db BASE/6_final.odb --netlist NEW/1_2_yosys.v --out eco/decode_hold/change.eco

The new RTL (interface, Ring node, Registers) updates DECODE_CYCLES only when
counter_enable and decode_done are 1. The base's register cone (read on release 1.2's
final database at SS: the keep select of bits 0 to 3, the comparator's last MAJ, at
+501.8 ps; bit 4 at +262.4 ps, its worst path the reset's) is changed at two points:

* the keep select of bits 0 to 3 (the net whose function is decode_span <= count,
  found by its truth table) becomes keep | !(counter_enable & decode_done), an AO22
  as an OR2, on all its loads;
* bit 4's input on decode_span[4] inverted becomes !(decode_span[4] & counter_enable
  & decode_done), a NAND2 with an inverter.

Both terms share u = counter_enable & decode_done, a NOR2 of the two registers' QN.
Five cells of the free module nearest the register: nor2, inv0, inv1, ao22, nand2.
decode_done reaches the NOR2 through the buf of the free module nearest its
register's net, so that the lookup's critical paths on that net see only a short
stub (the first trial, without it, missed setup at SS by 65.9 ps there).

The script then checks, by exhaustive truth tables over the cone's 13 leaf registers
(decode_span[4:0], the count's bits, reset_units[0], the counter_enable synchroniser
and decoder.done_valid), that each of the five D pins of the base with the change has
the function of the same register's D in the new netlist, and that without the change
they differ. It stops on any mismatch, on a cone that leaves those registers, on a load
of the keep select outside the register's cone, and when no module is free. Spares
recorded for released changes other than this one (eco/spares_used.txt) are not taken.
"""

import argparse
import math
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "scripts"))
from eco_map import (layout_digest, Design, centroid, change_text, free_modules, liberty_functions,  # noqa: E402
                     recorded_used, truth_tables)

CHANGE = "decode_hold"
COUNT = "ring_node.counts[{}]"          # decode_cycles is bits 4:0 of the packed counter struct
SPAN = "decoder.decode_span[{}]"
RESET = "reset_units[0]"
ENABLE = "ring_node.core_sync.data_out[1]"   # counter_enable, CONTROL bit 1 after its synchroniser
DONE = "decoder.done_valid"
KINDS = ["nor2", "inv0", "inv1", "ao22", "nand2"]
PLATFORM = Path(__import__("os").environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"


def leaf_names():
    return [SPAN.format(bit) for bit in range(5)] + [COUNT.format(bit) for bit in range(5)] + [RESET, ENABLE, DONE]


def leaves_of(design):
    """Truth tables keyed by each leaf register's QN net (the register's value inverted)."""
    registers = [design.register(name) for name in leaf_names()]
    nets = [design.net(inst, "QN") for inst in registers]
    tables = truth_tables(leaf_names())
    full = tables["#full"]
    leaves = {"#full": full}
    for name, net in zip(leaf_names(), nets):
        leaves[net] = ~tables[name] & full
    return leaves, tables


def d_functions(design, what):
    leaves, _ = leaves_of(design)
    functions = []
    for bit in range(5):
        inst = design.register(COUNT.format(bit))
        value = design.evaluate(design.net(inst, "D"), leaves, {})
        if value is None:
            sys.exit(f"map: the D cone of {inst} in {what} reaches beyond the 13 leaf registers")
        functions.append(value)
    return functions


def load_netlist(path):
    from openroad import Design as OrDesign, Tech
    tech = Tech()
    tech.readLef(str(PLATFORM / "lef/asap7_tech_1x_201209.lef"))
    for lef in ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                "fakeram_256x128.lef", "fakeram_256x64.lef", "fakeram7_64x28.lef"]:
        tech.readLef(str(PLATFORM / "lef" / lef))
    # the network is linked from Liberty cells, so every master needs a view
    for lib in sorted((PLATFORM / "lib/NLDM").glob("asap7sc7p5t_*_[LR]VT_TT_*.lib*")) + \
            [PLATFORM / "lib/NLDM" / f"{name}.lib" for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x28")]:
        tech.readLiberty(str(lib))
    design = OrDesign(tech)
    design.evalTclString(f"read_verilog {path}")
    design.evalTclString("link_design glc")
    block = design.getBlock()
    if block is None or len(block.getInsts()) == 0:
        sys.exit(f"map: {path} linked to no instances")
    return tech, design, block


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--db", required=True, type=Path, help="the base's final database")
    parser.add_argument("--netlist", required=True, type=Path, help="synthesis of the new RTL (1_2_yosys.v)")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    functions = liberty_functions()
    # the tech and design objects hold the netlist's database and must stay referenced
    tech, linked, block = load_netlist(args.netlist)
    new = Design(block, functions)
    wanted = d_functions(new, "the new netlist")

    database = odb.dbDatabase.create()
    odb.read_db(database, str(args.db))
    base = Design(database.getChip().getBlock(), functions)
    before = d_functions(base, "the base")
    if before == wanted:
        sys.exit("map: the base's register already has the new function")

    leaves, tables = leaves_of(base)
    full = tables["#full"]
    span = [tables[SPAN.format(bit)] for bit in range(5)]
    count = [tables[COUNT.format(bit)] for bit in range(5)]
    greater = 0
    for pattern in range(full.bit_length()):
        value_span = sum(((span[bit] >> pattern) & 1) << bit for bit in range(5))
        value_count = sum(((count[bit] >> pattern) & 1) << bit for bit in range(5))
        greater |= int(value_span > value_count) << pattern
    keep_function = ~greater & full

    registers = [base.register(COUNT.format(bit)) for bit in range(5)]
    cones = [base.cone(base.net(inst, "D")) for inst in registers]
    lower = set().union(*cones[:4])
    memo = {}
    keeps = sorted({out for inst in lower for out, output in base.insts[inst][1].values()
                    if output and base.evaluate(out, leaves, memo) == keep_function})
    if len(keeps) != 1:
        sys.exit(f"map: {len(keeps)} nets in the cone of bits 0 to 3 carry decode_span <= count: {keeps}")
    keep = keeps[0]
    keep_loads = base.loads.get(keep, [])
    outside = [inst for inst, _ in keep_loads if inst not in lower]
    if outside:
        sys.exit(f"map: the keep select {keep} also feeds {outside[:3]}, outside the register's cone")

    span4_n = base.net(base.register(SPAN.format(4)), "QN")
    bit4_gate = base.driver[base.net(registers[4], "D")][0]
    span4_pins = [pin for pin, (net, output) in base.insts[bit4_gate][1].items() if net == span4_n and not output]
    if len(span4_pins) != 1:
        sys.exit(f"map: bit 4's gate {bit4_gate} has {len(span4_pins)} inputs on decode_span[4] inverted")
    enable_n = base.net(base.register(ENABLE), "QN")
    done_n = base.net(base.register(DONE), "QN")

    # module: the free one nearest the register bits and the keep select's loads
    point = centroid([base.places[inst] for inst in registers] + [base.places[inst] for inst, _ in keep_loads])
    modules = free_modules(base, KINDS, exclude=recorded_used(change=CHANGE))
    if not modules:
        sys.exit("map: no spare module has " + ", ".join(KINDS) + " free")
    module = min(modules, key=lambda number: (math.dist(modules[number], point), number))
    m = f"spare_{module}_"

    # decode_done's register sits in the decoder, about 115 um from the ring node,
    # and its QN net feeds the lookup's critical paths. A load at the ring node on
    # that net made its wire 115 um longer and cost those paths 82 ps at SS (first
    # trial). The term therefore takes decode_done through the buffer of the free
    # module nearest that net's pins, whose input adds only a short stub to it.
    done_pins = [base.places[inst] for inst, _ in base.loads.get(done_n, [])] + [base.places[base.driver[done_n][0]]]
    low = (min(x for x, _ in done_pins), min(y for _, y in done_pins))
    high = (max(x for x, _ in done_pins), max(y for _, y in done_pins))

    def box_distance(place):
        dx = max(low[0] - place[0], 0, place[0] - high[0])
        dy = max(low[1] - place[1], 0, place[1] - high[1])
        return math.hypot(dx, dy)

    buffers = {number: place for number, place in free_modules(base, ["buf"], exclude=recorded_used(change=CHANGE)).items()
               if number != module}
    if not buffers:
        sys.exit("map: no spare module has a free buf for decode_done")
    buffer_module = min(buffers, key=lambda number: (box_distance(buffers[number]), number))
    b = f"spare_{buffer_module}_"

    new_nets = {
        "eco_decode_done_n": "decode_done inverted, buffered near its register",
        "eco_decode_count": "counter_enable and decode_done: a window counts now",
        "eco_decode_count_n": "no window counts now",
        "eco_decode_keep": "bits 0 to 3 keep their value",
        "eco_decode_span4": "decode_span[4]",
        "eco_decode_span4_count_n": "decode_span[4] and a window counts now, low",
    }
    connections = [
        ("decode_done through a buffer beside its register's loads", [
            (b + "buf", "A", done_n),
            (b + "buf", "Y", "eco_decode_done_n"),
        ]),
        ("a window counts now: counter_enable and decode_done", [
            (m + "nor2", "A", enable_n),
            (m + "nor2", "B", "eco_decode_done_n"),
            (m + "nor2", "Y", "eco_decode_count"),
            (m + "inv0", "A", "eco_decode_count"),
            (m + "inv0", "Y", "eco_decode_count_n"),
        ]),
        (f"bits 0 to 3: the keep select {keep} or no window counting", [
            (m + "ao22", "A1", keep),
            (m + "ao22", "A2", keep),
            (m + "ao22", "B1", "eco_decode_count_n"),
            (m + "ao22", "B2", "eco_decode_count_n"),
            (m + "ao22", "Y", "eco_decode_keep"),
        ] + [(inst, pin, "eco_decode_keep", keep) for inst, pin in sorted(keep_loads)]),
        (f"bit 4: decode_span[4] only while a window counts, into {bit4_gate}", [
            (m + "inv1", "A", span4_n),
            (m + "inv1", "Y", "eco_decode_span4"),
            (m + "nand2", "A", "eco_decode_span4"),
            (m + "nand2", "B", "eco_decode_count"),
            (m + "nand2", "Y", "eco_decode_span4_count_n"),
            (bit4_gate, span4_pins[0], "eco_decode_span4_count_n", span4_n),
        ]),
    ]

    # the change laid over the base and compared with the new netlist
    for _, group in connections:
        for inst, pin, net, *_ in group:
            base.connect(inst, pin, net)
    base.index()
    after = d_functions(base, "the base with the change")
    for bit in range(5):
        if after[bit] != wanted[bit]:
            sys.exit(f"map: with the change, {registers[bit]}/D differs from the new netlist's")
    differing = sum(bin(b ^ w).count("1") for b, w in zip(before, wanted))
    print(f"map: spare module {module}, buffer of module {buffer_module} "
          f"{box_distance(buffers[buffer_module]):.1f} um from decode_done's pins; the five D functions equal the new netlist's over 13 leaf registers "
          f"(8192 patterns); without the change {differing} pattern bits differ", file=sys.stderr)

    header = [
        "DECODE_CYCLES held by counter_enable (interface, Ring node, Registers), in spares",
        f"generated by eco/decode_hold/map.py from {args.db.name} and {args.netlist.name}",
        f"keep select {keep} ({len(keep_loads)} loads), bit 4 gate {bit4_gate} pin {span4_pins[0]}",
    ]
    text = change_text(header, layout_digest(database.getChip().getBlock()), [b + "buf"] + [m + kind for kind in KINDS], new_nets, connections)
    if args.out:
        args.out.write_text(text)
    sys.stdout.write(text)


main()
