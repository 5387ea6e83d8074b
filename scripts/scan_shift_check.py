#!/usr/bin/env python3
"""Scan shift check of a glc netlist, with the chains traced through their SI and QN pins.

Exit status 0 means that every chain is whole, stays in its clock domain on the rising edge of its
port clock, and shifts the pattern without delays and with the delays of every SDF file given.
"""

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_NETLIST = ROOT / "build" / "flow" / "results" / "asap7" / "glc" / "base" / "3_place.v"

CORE_CHAINS = 16
CHAINS = 17
SHIFT_PERIOD_NS = 10.0
RING_OFFSET_NS = 3.0
EXTRA_CYCLES = 64

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],.:=;]")


class Netlist:
    """Instances, ports and assigns of one flat structural Verilog module."""

    def __init__(self, text):
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.ports = {}
        self.cells = {}
        self.alias = {}
        self.parse()

        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                for net in nets:
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def name(self):
        token = self.tokens[self.position].lstrip("\\")
        self.position += 1
        if self.tokens[self.position:self.position + 1] == ["["] and self.tokens[self.position + 2] == "]":
            token = f"{token}[{self.tokens[self.position + 1]}]"
            self.position += 3
        return token

    def expression(self):
        token = self.tokens[self.position]
        if token == "{":
            self.position += 1
            bits = []
            while self.tokens[self.position] != "}":
                if self.tokens[self.position] == ",":
                    self.position += 1
                    continue
                bits += self.expression()
            self.position += 1
            return bits
        if "'" in token:
            self.position += 1
            return [f"constant {token}"]
        return [self.name()]

    def skip_past(self, token):
        while self.tokens[self.position] != token:
            self.position += 1
        self.position += 1

    def parse(self):
        tokens = self.tokens
        while self.position < len(tokens):
            token = tokens[self.position]
            if token in ("module", "wire"):
                self.skip_past(";")
            elif token == "endmodule":
                self.position += 1
            elif token in ("input", "output", "inout"):
                self.position += 1
                width = None
                if tokens[self.position] == "[":
                    width = (int(tokens[self.position + 1]), int(tokens[self.position + 3]))
                    self.position += 5
                while tokens[self.position] != ";":
                    if tokens[self.position] != ",":
                        self.ports[tokens[self.position].lstrip("\\")] = (token, width)
                    self.position += 1
                self.position += 1
            elif token == "assign":
                self.position += 1
                left = self.expression()
                self.position += 1
                right = self.expression()
                self.position += 1
                for target, source in zip(left, right):
                    self.alias[target] = source
            else:
                master = token
                self.position += 1
                instance = self.name()
                if tokens[self.position] != "(":
                    raise ValueError(f"unexpected text after instance {instance} of {master}")
                self.position += 1
                pins = {}
                while tokens[self.position] != ")":
                    if tokens[self.position] == ",":
                        self.position += 1
                        continue
                    if tokens[self.position] != "." or tokens[self.position + 2] != "(":
                        raise ValueError(f"unexpected pin text in instance {instance} of {master}")
                    pin = tokens[self.position + 1]
                    self.position += 3
                    pins[pin] = [] if tokens[self.position] == ")" else self.expression()
                    self.position += 1
                self.position += 2
                self.cells[instance] = (master, pins)

    def port_bits(self, port):
        direction, width = self.ports[port]
        if width is None:
            return [port]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]


def is_buffer(master):
    return re.match(r"(BUF|HB|CKBUF)", master) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", master) is not None


def trace_back(netlist, net):
    """Follows a net back through assigns, buffers and inverters to what drives it.

    Gives (kind, name, inversions) with kind "port", "flop", "cell" or "none".
    """
    inversions = 0
    for _ in range(10000):
        net = netlist.alias.get(net, net)
        if net.startswith("constant"):
            return "constant", net, inversions
        if net not in netlist.driver:
            port = net.split("[")[0]
            if port in netlist.ports and netlist.ports[port][0] == "input":
                return "port", net, inversions
            return "none", net, inversions
        instance, pin = netlist.driver[net]
        master, pins = netlist.cells[instance]
        if "SI" in pins and "SE" in pins:
            return "flop", instance, inversions
        if (is_buffer(master) or is_inverter(master)) and len(pins.get("A", [])) == 1:
            if is_inverter(master):
                inversions += 1
            net = pins["A"][0]
            continue
        return "cell", instance, inversions
    return "none", net, inversions


def clock_root(netlist, net, cache):
    """The clock port behind a clock pin, through buffers, inverters and clock gates.

    Gives (root, inversions, gates), where gates are the clock gates passed on the way.
    """
    path = []
    found = (None, 0, ())
    for _ in range(10000):
        net = netlist.alias.get(net, net)
        if net in cache:
            found = cache[net]
            break
        if net not in netlist.driver:
            found = (net if net in netlist.ports else None, 0, ())
            break
        instance, pin = netlist.driver[net]
        master, pins = netlist.cells[instance]
        if master.startswith("ICG") and pin == "GCLK":
            path.append((net, 0, instance))
            net = pins["CLK"][0]
        elif (is_buffer(master) or is_inverter(master)) and len(pins.get("A", [])) == 1:
            path.append((net, 1 if is_inverter(master) else 0, None))
            net = pins["A"][0]
        else:
            found = (f"cell {instance} ({master})", 0, ())
            break
    root, inversions, gates = found
    for visited, inverts, gate in reversed(path):
        inversions += inverts
        if gate is not None:
            gates = gates + (gate,)
        cache[visited] = (root, inversions, gates)
    return (root, inversions, gates)


def trace_chains(netlist):
    problems = []
    scan_flops = {name for name, (master, pins) in netlist.cells.items() if "SI" in pins and "SE" in pins}
    # An unused spare flop has every input on a tie cell and its QN driving nothing;
    # it belongs to no chain. A spare flop with any input or its QN in use is a
    # functional register and must be on a chain, whatever its clock.
    def tied(nets):
        if not nets:
            return True
        kind, source, _ = trace_back(netlist, nets[0])
        return kind == "constant" or (kind == "cell" and netlist.cells[source][0].startswith("TIE"))

    spares = set()
    for name in scan_flops:
        pins = netlist.cells[name][1]
        inputs = [pins.get(pin, []) for pin in ("CLK", "D", "SI", "SE")]
        output_loads = [load for net in pins.get("QN", []) for load in netlist.loads.get(net, [])]
        if name.startswith("spare_") and all(tied(nets) for nets in inputs) and not output_loads:
            spares.add(name)
    scan_flops -= spares
    other_flops = sorted(name for name, (master, pins) in netlist.cells.items()
                         if name not in scan_flops and re.match(r"(DFF|SDF|DHL|DLL)", master))

    # each scan flop names what drives its SI
    successor = {}
    heads = {}
    for flop in sorted(scan_flops):
        master, pins = netlist.cells[flop]
        if not master.startswith("SDFH"):
            problems.append(f"{flop} is a {master}, and only rising-edge scan flops are expected")
        si = pins.get("SI", [])
        kind, source, inversions = trace_back(netlist, si[0]) if si else ("none", "unconnected", 0)
        if kind == "flop":
            if source in successor:
                problems.append(f"{source} feeds the SI of both {successor[source][0]} and {flop}")
            successor[source] = (flop, inversions)
        elif kind == "port" and source.startswith("scan_in["):
            heads[int(source[8:-1])] = (flop, inversions)
        else:
            problems.append(f"SI of {flop} comes from {kind} {source}, not from a scan flop or scan_in")

    # each scan_out names the flop at the end of its chain
    tails = {}
    for index, bit in enumerate(reversed(netlist.port_bits("scan_out"))):
        kind, source, inversions = trace_back(netlist, bit)
        if kind == "flop":
            tails[index] = (source, inversions)
        else:
            problems.append(f"scan_out[{index}] comes from {kind} {source}, not from a scan flop")

    clock_cache = {}
    gates = set()
    chains = {}
    placed = set()
    for index in range(CHAINS):
        if index not in heads:
            problems.append(f"scan_in[{index}] reaches no scan flop")
            continue
        flop, inversions = heads[index]
        members = []
        while True:
            if flop in placed:
                problems.append(f"chain {index} runs into {flop} a second time")
                break
            placed.add(flop)
            members.append(flop)
            inversions += 1
            if flop not in successor:
                break
            flop, step = successor[flop]
            inversions += step
        last = members[-1]
        chain = {"flops": members, "broken": False}
        if tails.get(index, (None, 0))[0] != last:
            chain["broken"] = True
            problems.append(f"chain {index} ends at {last} after {len(members)} flops, but scan_out[{index}] "
                            f"comes from {tails.get(index, ('nothing',))[0]}")
        else:
            inversions += tails[index][1]
        chain["inversions"] = inversions

        domains = {}
        falling = []
        for member in members:
            clock = netlist.cells[member][1].get("CLK", ["unconnected"])[0]
            root, clock_inversions, member_gates = clock_root(netlist, clock, clock_cache)
            domains[root] = domains.get(root, 0) + 1
            if clock_inversions % 2:
                falling.append(member)
            gates.update(member_gates)
        chain["domains"] = domains
        expected = "core_clk" if index < CORE_CHAINS else "ring_clk"
        if set(domains) != {expected}:
            problems.append(f"chain {index} should be clocked by {expected} alone, but its flops are clocked by "
                            + ", ".join(f"{root} ({count})" for root, count in sorted(domains.items(), key=str)))
        if falling:
            problems.append(f"chain {index} has {len(falling)} flops clocked through an odd number of inverters, "
                            f"among them {falling[0]}")

        enables = set()
        for member in members:
            kind, source, inversions_se = trace_back(netlist, netlist.cells[member][1]["SE"][0])
            enables.add((kind, source, inversions_se % 2))
        if enables != {("port", "scan_en", 0)}:
            problems.append(f"chain {index} has SE pins driven from {sorted(enables)}, not from scan_en alone")
        chains[index] = chain

    # a gate on a chain's clock must be held open by scan_en, whatever its enable
    for gate in sorted(gates):
        test_enable = netlist.cells[gate][1].get("SE", [])
        source = trace_back(netlist, test_enable[0]) if test_enable else ("none", "unconnected", 0)
        if source[:2] != ("port", "scan_en") or source[2] % 2:
            origin = source[1] if source[0] == "constant" else f"{source[0]} {source[1]}"
            problems.append(f"clock gate {gate} on a chain's clock has its SE from {origin}, not from scan_en")

    outside = scan_flops - placed
    if outside:
        problems.append(f"{len(outside)} scan flops are on no chain, among them {sorted(outside)[:3]}")
    return chains, problems, len(scan_flops), other_flops, len(gates)


TESTBENCH = """`timescale 1ns / 1ps

module scan_shift_tb;

  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg [16:0] scan_in = 17'd0;
  reg [16:0] pattern [0:{cycles_last}];
  wire [16:0] scan_out;
  integer core_cycle;
  integer ring_cycle;

  always #{half} core_clk = !core_clk;

  initial begin
    #{ring_offset};
    forever #{half} ring_clk = !ring_clk;
  end

  glc dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .req_valid(1'b0),
    .req_addr(32'd0),
    .req_mask(16'd0),
    .req_tag(8'd0),
    .req_ready(),
    .tri_valid(),
    .tri_vertex0(),
    .tri_vertex1(),
    .tri_vertex2(),
    .tri_prim_id(),
    .tri_tag(),
    .tri_last(),
    .tri_none(),
    .tri_ready(1'b0),
    .miss_valid(),
    .miss_addr(),
    .miss_id(),
    .miss_ready(1'b0),
    .fill_valid(1'b0),
    .fill_id(2'd0),
    .fill_data(256'd0),
    .fill_ready(),
    .ring_node_id(7'd0),
    .ring_in_valid(1'b0),
    .ring_in_data(48'd0),
    .ring_out_valid(),
    .ring_out_data(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // each chain is driven and read at the falling edge of its own clock
  initial begin
    $readmemb("{pattern_file}", pattern);
    for (core_cycle = 0; core_cycle <= {cycles_last}; core_cycle = core_cycle + 1) begin
      @(negedge core_clk);
      $display("core %0d %b", core_cycle, scan_out[15:0]);
      scan_in[15:0] = pattern[core_cycle][15:0];
    end
    #({half} * 4);
    $display("SHIFT DONE");
    $finish;
  end

  initial begin
    for (ring_cycle = 0; ring_cycle <= {cycles_last}; ring_cycle = ring_cycle + 1) begin
      @(negedge ring_clk);
      $display("ring %0d %b", ring_cycle, scan_out[16]);
      scan_in[16] = pattern[ring_cycle][16];
    end
  end

endmodule
"""


def model_dir():
    """Folder of the kit's behavioural cell models."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = Path(flow_home) / "platforms" / "asap7"
    for candidate in (platform / "work_around_yosys", platform / "verilog" / "stdcell"):
        if candidate.is_dir() and list(candidate.glob("*RVT*.v")):
            return candidate
    raise RuntimeError(f"no ASAP7 cell models under {platform}")


def cell_models(netlist_text, out_dir):
    """Kit cell models for every threshold flavour that the netlist uses.

    The platform ships behavioural models of the RVT cells only. The LVT and
    SLVT cells share their function, so their models are written from the RVT
    files with the cell names changed.
    """
    # dff.v repeats the flops of the sequential file for Verilator, which has no UDPs
    sources = sorted(path for path in model_dir().glob("*.v") if path.name != "dff.v")
    models = []
    for flavour in sorted(set(re.findall(r"_ASAP7_75t_(R|L|SL)\b", netlist_text)) | {"R"}):
        for source in sources:
            if flavour == "R":
                models.append(source)
                continue
            target = out_dir / f"{source.stem}_{flavour}.v"
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", source.read_text()))
            models.append(target)
    return models


def sdf_delays(sdf_text):
    """Cell output and wire delays of an SDF file, in ps, by instance name as the netlist gives it.

    Gives ({(instance, output): (rise, fall)}, {(instance, input): (rise, fall)}). A cell output
    takes the largest of its unconditional paths.
    """
    def unescape(text):
        return re.sub(r"\\(.)", r"\1", text)

    def typical(triple):
        values = triple.split(":")
        return float(values[1] if len(values) == 3 and values[1] else values[-1]) if triple else 0.0

    def pin_of(path):
        instance, pin = re.split(r"(?<!\\)\.(?=[^.]*$)", path)
        return unescape(instance), unescape(pin)

    wires = {}
    for load, rise, fall in re.findall(r"^\s*\(INTERCONNECT \S+ (\S+) \(([^)]*)\) \(([^)]*)\)\)", sdf_text, flags=re.M):
        if re.search(r"(?<!\\)\.", load):
            wires[pin_of(load)] = (typical(rise), typical(fall))

    cells = {}
    for block in re.split(r"\n \(CELL\n", sdf_text)[1:]:
        instance = re.search(r"\(INSTANCE ([^)\s]+)\)", block)
        if instance is None:
            continue
        lines = block.splitlines()
        for previous, line in zip([""] + lines, lines):
            path = re.match(r"\s*\(IOPATH \S+ (\S+) \(([^)]*)\) \(([^)]*)\)", line)
            if path and not previous.lstrip().startswith("(COND"):
                key = (unescape(instance.group(1)), path.group(1))
                rise, fall = cells.get(key, (0.0, 0.0))
                cells[key] = (max(rise, typical(path.group(2))), max(fall, typical(path.group(3))))
    return cells, wires


def delayed_netlist(netlist_text, cells, wires):
    """The netlist with every cell output and wire delay of an SDF file as a delayed assignment.

    Icarus reads SDF by searching the whole flat module for every instance, which takes hours for
    this block, so the delays are written into the netlist instead.
    """
    declarations = []
    assigns = []

    def delay(match):
        instance = match.group(4).lstrip("\\").strip()
        body = match.group(6)
        for pin in re.findall(r"\.(\w+)\(", body):
            connection = re.search(r"\." + pin + r"\(\s*(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\)", body)
            if connection is None:
                continue
            net = connection.group(1)
            name = f"delayed_{len(assigns)}"
            if (instance, pin) in cells:
                rise, fall = cells[(instance, pin)]
                assigns.append(f"  assign #({rise / 1000:.4f}, {fall / 1000:.4f}) {net} = {name};\n")
            elif (instance, pin) in wires:
                rise, fall = wires[(instance, pin)]
                assigns.append(f"  assign #({rise / 1000:.4f}, {fall / 1000:.4f}) {name} = {net} ;\n")
            else:
                continue
            declarations.append(f"  wire {name};\n")
            body = body[:connection.start()] + f".{pin}({name})" + body[connection.end():]
        return "".join(match.group(index) for index in (1, 2, 3, 4, 5)) + body + match.group(7)

    text = re.sub(r"^(\s*)([A-Za-z_]\w*)(\s+)(\\\S+\s|[A-Za-z_]\w*)(\s*\()(.*?)(\);)", delay, netlist_text,
                  flags=re.M | re.S)
    header = text.index(";", text.index("module ")) + 1
    tail = text.rindex("endmodule")
    delayed = ("`timescale 1ns / 1ps\n" + text[:header] + "\n" + "".join(declarations) + text[header:tail]
               + "".join(assigns) + text[tail:])
    return delayed, len(assigns)


def shift(netlist_path, netlist_text, chains, out_dir, root, timeout, sdf=None, label="zero delay"):
    """Shifts a random pattern through every chain and compares each scan_out after the chain's length.

    With an SDF file the cells and wires take its delays, so the clock tree, the hold buffers and
    the clock gates shift with their own insertion delays. Icarus has no timing checks, so a flop
    captures wrongly only where its SI changes before its clock edge arrives.
    """
    out_dir.mkdir(parents=True, exist_ok=True)
    longest = max((len(chain["flops"]) for chain in chains.values()), default=0)
    cycles = longest + EXTRA_CYCLES
    generator = random.Random(17)
    pattern = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]
    pattern_file = out_dir / "pattern.txt"
    pattern_file.write_text("".join("".join(str(pattern[index][cycle]) for index in reversed(range(CHAINS))) + "\n"
                                    for cycle in range(cycles)))

    if sdf is not None:
        cells, wires = sdf_delays(sdf.read_text())
        netlist_text, delayed = delayed_netlist(netlist_text, cells, wires)
        # macro bus pins keep no delay of their own
        if delayed < 0.98 * (len(cells) + len(wires)):
            raise RuntimeError(f"only {delayed} of the {len(cells)} cell and {len(wires)} wire delays of {sdf} "
                               "match the netlist")
        print(f"{label}: {delayed} delays of {len(cells)} cell outputs and {len(wires)} load pins")
        netlist_path = out_dir / "glc_delayed.v"
        netlist_path.write_text(netlist_text)
    testbench = out_dir / "scan_shift_tb.sv"
    testbench.write_text(TESTBENCH.format(cycles_last=cycles - 1, half=SHIFT_PERIOD_NS / 2, ring_offset=RING_OFFSET_NS,
                                          pattern_file=pattern_file))

    models = cell_models(netlist_text, out_dir)
    macros = sorted((root / "sram").glob("*.sv"))
    binary = out_dir / "shift.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb", str(testbench), str(netlist_path)]
    command += [str(path) for path in macros + models]
    started = time.monotonic()
    result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    (out_dir / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not binary.exists():
        raise RuntimeError("iverilog failed: " + " ".join((result.stdout + result.stderr).splitlines()[-5:]))
    compiled = time.monotonic()
    log_file = out_dir / "shift.log"
    with log_file.open("w") as stream:
        subprocess.run(["vvp", "-n", str(binary)], stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    log = log_file.read_text()
    finished = time.monotonic()
    print(f"{label}: compile {compiled - started:.1f} s, {cycles} shift cycles in {finished - compiled:.1f} s")
    if "SHIFT DONE" not in log:
        raise RuntimeError(f"the shift simulation did not finish, see {out_dir / 'shift.log'}")

    seen = {index: {} for index in range(CHAINS)}
    for line in log.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] in ("core", "ring"):
            cycle = int(fields[1])
            bits = fields[2][::-1]
            for offset, value in enumerate(bits):
                seen[offset if fields[0] == "core" else CORE_CHAINS][cycle] = value

    problems = []
    compared = 0
    for index, chain in sorted(chains.items()):
        if chain["broken"]:
            continue
        length = len(chain["flops"])
        invert = chain["inversions"] % 2
        wrong = []
        for cycle in range(length, cycles):
            expected = str(pattern[index][cycle - length] ^ invert)
            if seen[index].get(cycle) != expected:
                wrong.append(cycle)
        compared += cycles - length
        if wrong:
            problems.append(f"{label}: chain {index}: scan_out differs from the pattern in {len(wrong)} of "
                            f"{cycles - length} cycles, first in cycle {wrong[0]} "
                            f"(saw {seen[index].get(wrong[0], 'nothing')})")
    return problems, compared


def liberty_files(platform, corner):
    """The kit's NLDM views of one corner for every threshold flavour, and the macros' own views."""
    library = platform / "lib" / "NLDM"
    process = {"fast": "FF", "slow": "SS"}[corner]
    files = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for group, version in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            files.append(library / f"asap7sc7p5t_{group}_{flavour}_{process}_nldm_{version}.lib.gz")
        files.append(library / f"asap7sc7p5t_SEQ_{flavour}_{process}_nldm_220123.lib")
    files += [library / f"{macro}.lib" for macro in ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x28")]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise RuntimeError(f"liberty views not found: {', '.join(missing[:3])}")
    return files


def write_views(database, out_dir, corners, spef, root, timeout):
    """Netlist and one SDF file per corner, written from a database with OpenROAD."""
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    netlist = out_dir / f"{database.stem}.v"
    sdf_files = [out_dir / f"{database.stem}_{corner}.sdf" for corner in corners]
    script = []
    if corners:
        script.append(f"define_corners {' '.join(corners)}")
        for corner in corners:
            script += [f"read_liberty -corner {corner} {path}" for path in liberty_files(platform, corner)]
    script.append(f"read_db {database}")
    script.append(f"write_verilog {netlist}")
    if corners:
        # the shift mode of the constraints gives the port drives and loads
        script.append(f"read_sdc {root / 'constraints' / 'glc.sdc'}")
        if spef is not None:
            script.append(f"read_spef {spef}")
        else:
            script.append(f"source {platform / 'setRC.tcl'}")
            script.append("estimate_parasitics -placement")
        for corner, sdf in zip(corners, sdf_files):
            script.append(f"write_sdf -corner {corner} -divider . -include_typ {sdf}")
    tcl = out_dir / "write_views.tcl"
    tcl.write_text("\n".join(script) + "\n")
    environment = dict(os.environ, SIGNOFF_MODE="shift")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(tcl)], capture_output=True, text=True,
                            timeout=timeout, env=environment)
    (out_dir / "write_views.log").write_text(result.stdout + result.stderr)
    written = [netlist] + sdf_files
    if result.returncode != 0 or not all(path.is_file() for path in written):
        raise RuntimeError(f"openroad could not write the netlist and SDF, see {out_dir / 'write_views.log'}")
    return netlist, sdf_files


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", nargs="?", type=Path, help="netlist written from a placed or final database")
    parser.add_argument("--odb", type=Path, help="database to write the netlist and the SDF files from")
    parser.add_argument("--corners", default="fast,slow",
                        help="corners whose delays the shift is run with, from --odb, or none")
    parser.add_argument("--spef", type=Path, help="parasitics for the SDF files, else estimated from placement")
    parser.add_argument("--sdf", type=Path, action="append", default=[], help="delays for the netlist argument")
    parser.add_argument("--root", type=Path, default=ROOT, help="checkout whose sram/ models the macros")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "scan_check", help="folder for builds and logs")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed for each tool run")
    args = parser.parse_args()
    if args.odb is None and args.netlist is None:
        args.netlist = DEFAULT_NETLIST
    if args.odb is not None and (args.netlist is not None or args.sdf):
        parser.error("--odb writes its own netlist and SDF files")

    problems = []
    chains = {}
    compared = 0
    try:
        args.out = args.out.resolve()
        args.out.mkdir(parents=True, exist_ok=True)
        root = args.root.resolve()
        sdf_files = [path.resolve() for path in args.sdf]
        if args.odb is not None:
            corners = [] if args.corners == "none" else args.corners.split(",")
            args.netlist, sdf_files = write_views(args.odb.resolve(), args.out.resolve(), corners,
                                                  args.spef.resolve() if args.spef else None, root, args.timeout)

        started = time.monotonic()
        text = args.netlist.read_text()
        netlist = Netlist(text)
        chains, problems, scan_count, other_flops, gate_count = trace_chains(netlist)
        print(f"{args.netlist}: {scan_count} scan flops, {gate_count} clock gates on chain clocks, "
              f"{len(other_flops)} other flops ({', '.join(other_flops[:4])}{' ...' if len(other_flops) > 4 else ''}), "
              f"traced in {time.monotonic() - started:.1f} s")
        for index, chain in sorted(chains.items()):
            domains = ", ".join(str(clock) for clock in chain["domains"])
            print(f"chain {index:2d}: {len(chain['flops']):4d} flops, {domains}, {chain['inversions']} inversions"
                  + (", broken" if chain["broken"] else ""))

        if chains:
            found, compared = shift(args.netlist.resolve(), text, chains, args.out / "zero_delay", root, args.timeout)
            problems += found
            for sdf in sdf_files:
                found, count = shift(args.netlist.resolve(), text, chains, args.out / sdf.stem, root, args.timeout,
                                     sdf=sdf, label=sdf.name)
                problems += found
                compared += count
    except (OSError, ValueError, IndexError, KeyError, RuntimeError, subprocess.SubprocessError) as error:
        print(f"scan shift check could not run: {error}")
        return 1

    for problem in problems:
        print(f"FAIL {problem}")
    runs = 1 + len(sdf_files)
    print(f"scan shift check {'passed' if not problems else 'FAILED'}: {len(chains)} chains, {runs} runs, "
          f"{compared} scan_out cycles compared")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
