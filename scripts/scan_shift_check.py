#!/usr/bin/env python3
"""Scan shift check of a glc netlist, with the chains traced through their SI and QN pins.

Exit status 0 means that every chain is whole, stays in its clock domain and shifts the pattern.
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
    """The clock port behind a clock pin, through buffers, inverters and clock gates."""
    path = []
    root = None
    for _ in range(10000):
        net = netlist.alias.get(net, net)
        if net in cache:
            root = cache[net]
            break
        path.append(net)
        if net not in netlist.driver:
            root = net if net in netlist.ports else None
            break
        instance, pin = netlist.driver[net]
        master, pins = netlist.cells[instance]
        if master.startswith("ICG") and pin == "GCLK":
            net = pins["CLK"][0]
        elif (is_buffer(master) or is_inverter(master)) and len(pins.get("A", [])) == 1:
            net = pins["A"][0]
        else:
            root = f"cell {instance} ({master})"
            break
    for visited in path:
        cache[visited] = root
    return root


def trace_chains(netlist):
    problems = []
    scan_flops = {name for name, (master, pins) in netlist.cells.items() if "SI" in pins and "SE" in pins}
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
        for member in members:
            clock = netlist.cells[member][1].get("CLK", ["unconnected"])[0]
            root = clock_root(netlist, clock, clock_cache)
            domains[root] = domains.get(root, 0) + 1
        chain["domains"] = domains
        expected = "core_clk" if index < CORE_CHAINS else "ring_clk"
        if set(domains) != {expected}:
            problems.append(f"chain {index} should be clocked by {expected} alone, but its flops are clocked by "
                            + ", ".join(f"{root} ({count})" for root, count in sorted(domains.items(), key=str)))

        enables = set()
        for member in members:
            kind, source, inversions_se = trace_back(netlist, netlist.cells[member][1]["SE"][0])
            enables.add((kind, source, inversions_se % 2))
        if enables != {("port", "scan_en", 0)}:
            problems.append(f"chain {index} has SE pins driven from {sorted(enables)}, not from scan_en alone")
        chains[index] = chain

    outside = scan_flops - placed
    if outside:
        problems.append(f"{len(outside)} scan flops are on no chain, among them {sorted(outside)[:3]}")
    return chains, problems, len(scan_flops), other_flops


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


def cell_models(netlist_text, out_dir):
    """Kit cell models for every threshold flavour that the netlist uses, written from the RVT files."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = Path(flow_home) / "platforms" / "asap7"
    model_dir = None
    for candidate in (platform / "work_around_yosys", platform / "verilog" / "stdcell"):
        if candidate.is_dir() and list(candidate.glob("*RVT*.v")):
            model_dir = candidate
            break
    if model_dir is None:
        raise RuntimeError(f"no ASAP7 cell models under {platform}")
    sources = sorted(path for path in model_dir.glob("*.v") if path.name != "dff.v")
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


def shift(netlist_path, netlist_text, chains, out_dir, root, timeout):
    """Shifts a random pattern through every chain and compares each scan_out after the chain's length."""
    longest = max((len(chain["flops"]) for chain in chains.values()), default=0)
    cycles = longest + EXTRA_CYCLES
    generator = random.Random(17)
    pattern = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]
    pattern_file = out_dir / "pattern.txt"
    pattern_file.write_text("".join("".join(str(pattern[index][cycle]) for index in reversed(range(CHAINS))) + "\n"
                                    for cycle in range(cycles)))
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
    result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=timeout)
    (out_dir / "shift.log").write_text(result.stdout + result.stderr)
    finished = time.monotonic()
    print(f"simulation: compile {compiled - started:.1f} s, {cycles} shift cycles in {finished - compiled:.1f} s")
    if "SHIFT DONE" not in result.stdout:
        raise RuntimeError(f"the shift simulation did not finish, see {out_dir / 'shift.log'}")

    seen = {index: {} for index in range(CHAINS)}
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] in ("core", "ring"):
            cycle = int(fields[1])
            bits = fields[2][::-1]
            for offset, value in enumerate(bits):
                seen[offset if fields[0] == "core" else CORE_CHAINS][cycle] = value

    problems = []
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
        compared = cycles - length
        chain["compared"] = compared
        if wrong:
            problems.append(f"chain {index}: scan_out differs from the pattern in {len(wrong)} of {compared} cycles, "
                            f"first in cycle {wrong[0]} (saw {seen[index].get(wrong[0], 'nothing')})")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", nargs="?", type=Path, default=DEFAULT_NETLIST,
                        help="netlist written from a placed or final database")
    parser.add_argument("--root", type=Path, default=ROOT, help="checkout whose sram/ models the macros")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "scan_check", help="folder for builds and logs")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed for each tool run")
    args = parser.parse_args()

    try:
        started = time.monotonic()
        text = args.netlist.read_text()
        netlist = Netlist(text)
        chains, problems, scan_count, other_flops = trace_chains(netlist)
        print(f"{args.netlist}: {scan_count} scan flops, {len(other_flops)} other flops "
              f"({', '.join(other_flops[:4])}{' ...' if len(other_flops) > 4 else ''}), traced in "
              f"{time.monotonic() - started:.1f} s")
        for index, chain in sorted(chains.items()):
            domains = ", ".join(str(root) for root in chain["domains"])
            print(f"chain {index:2d}: {len(chain['flops']):4d} flops, {domains}, {chain['inversions']} inversions"
                  + (", broken" if chain["broken"] else ""))
        if chains:
            args.out.mkdir(parents=True, exist_ok=True)
            problems += shift(args.netlist.resolve(), text, chains, args.out, args.root.resolve(), args.timeout)
    except (OSError, ValueError, IndexError, KeyError, RuntimeError, subprocess.SubprocessError) as error:
        print(f"scan shift check could not run: {error}")
        return 1

    for problem in problems:
        print(f"FAIL {problem}")
    compared = sum(chain.get("compared", 0) for chain in chains.values())
    print(f"scan shift check {'passed' if not problems else 'FAILED'}: {len(chains)} chains, "
          f"{compared} scan_out cycles compared")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
