# Coppersmith-GLC

Coppersmith-GLC (`glc`) is the compressed-geometry leaf cache with vertex reuse of one GPU ray-tracing core. The
traversal unit asks for the triangles of a leaf block, and the cache returns them as FP32 triangles with a
primitive ID, one per cycle when the block is already decoded. Blocks arrive from L1 as 128-byte compressed blocks
(an FP32 anchor, a shared exponent, 16 vertices as 12-bit deltas and 16 delta-coded index triples). They are held in
a two-way encoded store, decoded by two vertex lanes into a vertex store of three copies, and read by triangle
assembly three corners at a time. A register ring node gives enables, flush and hit counters.

The block is built in ASAP7 with 13 fakeram macros at 943 ps (1.06 GHz) at the SS corner, under the product's
manufacturability rules (clock trunks on M6 and M7, padding on cells with five or more signal pins, every fourth M6
and M7 track left free for the ray-core spine). The GPU carries 96 copies, so the outline and pin order are fixed by
the tile.

![placed layout](runs/p3_placed.png)

The picture is the detailed placement of run p3 (macro row along the north edge in five facing pairs, logic band
below, pins on the south edge).

## State

The design is placed at full size on its floorplan with the rules in force, and a first clock tree has been tried
on it (run p4). It is not routed and not signed off.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 943 ps at SS, setup uncertainty 28 ps, 5% OCV | placed WNS -44 ps, TNS -0.60 ns (ideal clocks, placement parasitics); -6 ps at 9be2f8f in p3 | p5, e52d668 |
| hold | at FF, uncertainty 8 ps | -72 ps after a trial clock tree and 2,018 hold buffers, mostly on scan inputs | p4, 9be2f8f |
| core skew | 80 ps | not measured (the skew script is not written); register latency 190 to 490 ps in the trial tree | p4 |
| hit latency | 6 cycles at most | 6 | bench, e52d668 |
| hit throughput | 1000 triangles per 1000 cycles | 1000 | bench, e52d668 |
| decode time | 8 cycles (two lanes) | 8 | bench, e52d668 |
| hit near a decode window | 18 cycles with two lanes | 18 | bench, e52d668 |
| outline | 2:1 at 52% starting utilization | 292.864 x 146.432 um, 51.86% at floorplan | p5, e52d668 |
| instances | about 50,000 plus 13 macros | 43,234 cells synthesized, 49,477 placed instances | p5, e52d668 |
| SLVT share | 25% of instances at most | 0% (LVT and RVT only) | p5, e52d668 |
| static IR drop | 3% per rail | not run | |
| rule check | zero trunk, padding and reserved-track faults | not run (no routing yet) | |

`LANES` is 2. The first full synthesis (run p1) gave 43,281 cells with the 13 macros and 96 clock gates, and
50,818 instances after placement. Two lanes come nearest to 50,000 placed instances, as the specification derives.

Open items are listed in `signoff/pending`. The figures come from the runs in `runs/`, each named there with its
commit.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `glc` |
| `sram/`, `sim/` | simulation models of the fakeram macros (writes overwrite) and of the clock-gate cell |
| `tb/` | self-checking top-level testbench, twelve runs |
| `model/` | Python reference model and the Murphi protocol models |
| `constraints/` | SDC for the modes `func` and `shift` and for the flow |
| `flow/` | OpenROAD-flow-scripts configuration, floorplan, rules, pins, power grid and scan scripts, pin-order file |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | own checks: floorplan targets, four-state reset simulation, scan shift simulation |
| `doc/` | specification, interface, unit interfaces, design review, integration notes, verification plan |
| `runs/` | table of runs, their records and the layout picture |
| `tests/` | reference-model tests and generated test cases |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, Python 3 with
pytest, and Debian's `rumur` for `make model`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: reference-model tests, the reset X check on the RTL, `signoff --only lock,design,bench,mutants`, the flow through global placement with its checks, and `signoff --early` on the placed database |
| `make place` | synthesis, floorplan, grid and placement into `build/flow` |
| `make cts` | the clock tree and its repair at both corners, on the placed database |
| `make bench`, `make mutants` | the sign-off function checks alone |
| `make model` | the Murphi protocol models (about ten minutes, outside ci) |
| `make scan-check`, `make reset-x-check` | scan shift simulation of the placed netlist, four-state reset simulation of RTL and synthesized netlist |
| `make signoff` | every sign-off check; needs a routed database, which the flow does not build yet |

`build/` may be a link to a cache folder. Every stage reruns when the content of its inputs changes.
