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

![routed layout](runs/b1_routed.png)

The picture is the detailed route of the flow of commit 6a2073a (run b1, the balanced tree of r3), drawn by
`make picture` from a stream file of its routed database without the supply network: the macro row along the north
edge in five facing pairs with their read buses down the channels, the logic band below, and the interface pins on
the south edge.

## State

It is **not signed off**, and release 1.0 is not made. The last full sign-off is run r5's (SIGNOFF FAIL: `slack`
and `electrical` passed, `routing`, `drc` and `lvs` failed on the repair stage's in-session route). The table below
still gives r5's figures.

Since r5 the core clock tree is built by script from the floorplan (specification, Clock tree): a root, two
spines, taps by column, groups, and leaf drivers that are buffers or cloned clock gates, with the macros on a branch
of the same trunk and no delay chains. On the placement of trial p6h it has 353 clock buffers and 194 trunk nets
(the balanced tree of r5 had 2,147 balancing cells and 2,549 trunk nets), a median insertion of about 270 ps at SS
and register leaves from 236 to 296 ps. The clock plan was reviewed before its first run (design review, rows C1 to
C12). The repair stage now writes its database and routes only the changed nets in a fresh process
(`make eco_route`), because the in-session route of r4 and r5 broke the layout checks. A fourth attempt at the trunk
rule routed the trunk alone before every other net; it reached zero violations, but the router then crashed on the
nets held as special, so the route stage is the flow's own again (run r7 record).

Run r7 (`make signoff` from a clean checkout of commit 97c496f, with the route fixes of commits 8b9d2d9 to e38fc56
pulled into its clone) was in detailed routing when this was written; its figures are not in the table. The hand-off
views, their checks (`make spine-check`, `make model-check`) and the integration notes are in place but were tried
only on a routed database of the earlier tree (integration notes). RTL is frozen at commit e52d668.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 943 ps at SS, uncertainty 28 ps, 5% OCV | +2.8 ps at SS, +146 ps at TT, +206 ps at FF (r3 without the repair stage: -15.8 ps at SS) | r5 |
| hold | at FF, uncertainty 8 ps | +3.8 ps at FF, +8.3 ps at SS (r3: -0.6 ps at FF) | r5 |
| shift mode | 10 ns, both clocks from the tester | setup +702 ps and hold +8.3 ps at SS, hold +3.8 ps at FF | r5 |
| core skew | 80 ps, macros included | 63.9 ps (own script, registers and macros); sign-off clock skew 48 ps | r5 |
| macro clock | at most 30 ps early | 2.0 ps late to 29.8 ps early against the flops that feed them | r5 |
| macro input hold | at most one delay cell per input | one delay cell at most on every input (476 chains merged by the repair stage; 440 inputs over in r3) | r5 |
| hit latency | 6 cycles at most | 6 | bench, e52d668 |
| hit throughput | 1000 triangles per 1000 cycles | 1000 | bench, e52d668 |
| decode time | 8 cycles (two lanes) | 8 | bench, e52d668 |
| outline | 2:1 at 52% starting utilization | die 292.864 x 146.432 um, core 290.682 x 144.18 um (41,911 um2), 51.92% at floorplan, 54.3% routed | r5 |
| instances | about 50,000 plus 13 macros | 43,221 cells synthesized, 51,754 placed cells routed | r5 |
| SLVT share | 25% of instances at most | 0% (LVT and RVT only) | r5 |
| static IR drop | 3% per rail | 2.60% (18.2 mV) at 85.7 mW from the workload | r5 |
| DRC, LVS | no class beyond a stock block's | r5: 28,600 DRC markers beyond a stock block's and 46 shapes missing from the GDS (missed); r3: DRC 0 (53,957 stock markers), LVS clean | r5, r3 |
| rule check | zero trunk, padding and reserved-track faults | trunk shapes off M6/M7 1,709 (missed), padding 0, reserved tracks 0, abstract 0 | r5 |
| scan shift, four-state reset | every chain shifts; no control output unknown | 17 chains pass without delays and with SDF delays at FF and SS; reset passes on the final netlist | r5 |

Run r1 is commit ae452fe through every stage; run r2 repeats its routing with the hooks of commit 6dbdb14 and the
fix of the next commit. Run r3 is `make signoff` from a clean checkout of commit 9ccbb1a; runs r4 and r5 continue its
clone from the clock tree on (see State).

`LANES` is 2. The first full synthesis (run p1) gave 43,281 cells with the 13 macros and 96 clock gates.

Open items are listed in `signoff/pending`. The figures come from the runs in `runs/`, each named there with its
commit. The timing figures rest on the typical-only views of the fakeram macros and are estimates.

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
| `scripts/` | own checks: floorplan targets, four-state reset and scan shift simulations, skew, SLVT share, outline, rule check |
| `doc/` | specification, interface, unit interfaces, design review, integration notes, verification plan |
| `runs/` | table of runs, their records and the layout picture |
| `tests/` | reference-model tests and generated test cases |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, Python 3 with
pytest, Debian's `rumur` for `make model`, and the klayout Python module (`$PYTHON_EXE`) and ImageMagick's `convert` for the layout pictures. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: reference-model tests, the reset X check on the RTL, `signoff --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, and `signoff --early` on the placed database |
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make eco_route`, `make final` | the flow into `build/flow`, stage by stage, to the final database and GDS (`eco` is the scripted repair of the routed database, `eco_route` routes its changed nets in a process of its own) |
| `make views` | the hand-off views in `build/views` from the final database (GDS, LEF abstract, Liberty at SS, FF and TT, netlist, SPEF per corner, SDC per mode, pin order, rule-check report); `make views-build GLC_VIEW_DB=...` makes them from another routed database |
| `make views-commit` | copies the views that integration reads first (LEF, Liberty, pin order, rule-check report) from `build/views` into `views/` |
| `make spine-check`, `make model-check` | the spine laid and routed across two instances of the abstract, and the timing model's port figures against the block's own timing at SS and FF |
| `make signoff` | rebuilds the block from a clean checkout to GDS and the views, runs `signoff run` in full and the project's scripts: skew, SLVT share, outline, rule check, scan shift on the final database, four-state reset on the final netlist, and draws the layout and trunk pictures |
| `make picture` | the layout picture of the final GDS (`build/figures/routed.png`, drawn by klayout off screen without the VDD and VSS shapes, M8, M9 and vias, and cut to 64 colours), copied by hand into `runs/` for a recorded run; `PICTURE_GDS=...` draws another stream file |
| `make trunk-picture` | the core_clk trunk of the final database (`build/figures/trunk.png`) on the outline and macros, one colour per layer, with trunk routing below M6 drawn enlarged; `PICTURE_DB=...` reads another database |
| `make bench`, `make mutants` | the sign-off function checks alone |
| `make model` | the Murphi protocol models (about ten minutes, outside ci) |
| `make figures-cases`, `make rule-check-cases`, `make scan-check-cases`, `make reset-x-cases`, `make spine-check-cases`, `make model-check-cases`, `make picture-cases` | each project check run on its bad copies, which must fail |

Give every flow target the same `NUM_CORES` (8 for the recorded runs). A stage reruns when the content of its
inputs or the command-line settings change, and the thread count is one of them, since it can move the results.
`build/` may be a link to a cache folder.
