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

![routed layout](runs/r7_routed.png)

The picture is the final GDS of run r7, drawn by `make picture` without the supply network: the macro row along the
north edge in five facing pairs with their read buses down the channels, the logic band below, and the interface
pins on the south edge. `runs/r7_trunk.png` shows the clock trunk of the same run, one colour per layer.

## State

It is **not signed off**, and release 1.0 is not made. The latest full sign-off is run r7's: `make signoff` from a
clean checkout of commit 97c496f, with the route fixes of commits 8b9d2d9 to e38fc56 pulled into its clone, taken
through the final stage and `signoff run` on the route stage's database without the repair stage (see below). It
ended SIGNOFF FAIL on `slack` (one endpoint 5.5 ps short at SS), `electrical` (79 clock-gate SE pins over the
slew limit and one scan input without a port buffer) and `clocks` (one clock pin 0.45 ps over 60 ps at TT). `routing`, `drc` and `lvs` passed apart from their pending rows of r5, which no longer apply, and `record` failed
because the figures had moved from r5's; every other check that ran passed (22 in all). A second
`signoff run --record` on the same build, with the three misses listed in `signoff/pending` and r5's stale rows
removed, ended SIGNOFF OPEN with 25 checks passed and wrote `runs/signoff.csv`. The misses stand in
`signoff/pending` with their causes. At the current commit, `make signoff` runs the repair stage and its route
after the route stage; that route did not finish in r7, so the one-command rebuild of this state was not completed.

The core clock tree is now built by script from the floorplan (specification, Clock tree): a root, two spines, taps
by column, groups, and leaf drivers that are buffers or cloned clock gates, with the macros on a branch of the same
trunk and no delay chains. In r7 it has 353 clock buffers and 194 trunk nets (r5: 2,147 balancing cells and 2,549
trunk nets), an insertion of 211 to 275 ps at SS from the extracted layout, and 63.2 ps of skew over registers and
macros. The plan was reviewed before its first run (design review, rows C1 to C12). The route stage of r7 needed no
repair except on one setup path, the slew misses, the macro inputs behind more than one hold cell and the six
macros clocked after their flops: hold passed at every corner in both modes.

The repair stage after routing was split so that the changed nets are routed in a fresh process
(`make eco_route`, since removed). It repaired r7's misses by its own estimate, but the fresh process then read 819,546 violations
in its first pass with the unchanged wires kept, as the in-session route of r2 had, so the cause is not the session
and it was stopped (run r7 record). A fourth attempt at the trunk rule, the trunk routed alone before every other
net, reached zero violations but crashed the router on the nets held as special; r7's route with the designed tree
on twin guides cut the trunk shapes off M6/M7 from 1,709 to 542. The hand-off views in `views/` were built from r7's
final database (the best routed database, not signed off), and the integration notes quote figures of an earlier
test database where they say so. RTL is frozen at commit e52d668.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 943 ps at SS, uncertainty 28 ps, 5% OCV | -5.5 ps at SS on 1 of 21,520 endpoints (missed), +152 ps at TT, +207 ps at FF | r7 |
| hold | at FF, uncertainty 8 ps | +6.2 ps at FF, +22.5 ps at TT, +33.6 ps at SS | r7 |
| shift mode | 10 ns, both clocks from the tester | setup +713 ps at SS; hold +4.4 ps at FF, +9.0 ps at SS | r7 |
| core skew | 80 ps, macros included | 63.2 ps over 9,513 registers and macros (own script, extracted) | r7 |
| clock insertion | about 250 ps at SS (the plan of the designed tree) | 211 to 275 ps at SS, 353 clock buffers, 194 trunk nets | r7 |
| macro clock | 0 to 30 ps early against the flops that feed it | 1.4 to 19.3 ps early on 7 macros; 6 macros 4.5 to 16.7 ps late (missed) | r7 |
| macro input hold | at most one delay cell per input | 214 of 1,526 inputs behind more than one hold cell (missed): the repair stage, which merges them, could not be routed | r7 |
| hit latency | 6 cycles at most | 6 | bench, e52d668 |
| hit throughput | 1000 triangles per 1000 cycles | 1000 | bench, e52d668 |
| decode time | 8 cycles (two lanes) | 8 | bench, e52d668 |
| outline | 2:1 at 52% starting utilization | die 292.864 x 146.432 um, core 41,911 um2, 51.92% at floorplan, 53.38% routed | r7 |
| SLVT share | 25% of instances at most | 0% (LVT and RVT only) | r7 |
| static IR drop | 3% per rail | VDD 2.38%, VSS 2.60% | r7 |
| slew and clock slew | Liberty and sign-off limits | 79 clock-gate SE pins over 320 ps at SS (missed); one clock pin at 60.45 ps at TT (missed) | r7 |
| routing, DRC, LVS | clean, no DRC class beyond a stock block's | routing clean, DRC nothing beyond a stock block's (53,095 stock markers in 16 rules), LVS clean; each failed only on a pending row of r5 that no longer applies | r7 |
| rule check | zero trunk, padding and reserved-track faults | trunk shapes off M6/M7 542 (missed), padding 0, reserved tracks 0, abstract 0 | r7 |
| scan shift, four-state reset | every chain shifts; no control output unknown | 17 chains pass without delays and with SDF delays at FF and SS; reset passes on the final netlist | r7 |

Runs r1 to r5 and b1 are described in `runs/`. Run r7's figures come from its `signoff run` and the project's
scripts on its final database; run r5 (the balanced tree with the in-session repair route) met setup and hold but
failed routing, DRC and LVS.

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
| `make ci` | the test command: reference-model tests, the reset X check on the RTL, `signoff --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff --early` on the placed database, and `make vt-swap-check` |
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the flow into `build/flow`, stage by stage, to the final database and GDS (`eco` is the scripted repair of the routed database: threshold swaps only, no new route) |
| `make views` | the hand-off views in `build/views` from the final database (GDS, LEF abstract, Liberty at SS, FF and TT, netlist, SPEF per corner, SDC per mode, pin order, rule-check report); `make views-build GLC_VIEW_DB=...` makes them from another routed database |
| `make views-commit` | copies the views that integration reads first (LEF, Liberty, pin order, rule-check report) from `build/views` into `views/` |
| `make spine-check`, `make model-check` | the spine laid and routed across two instances of the abstract, and the timing model's port figures against the block's own timing at SS and FF |
| `make signoff` | rebuilds the block from a clean checkout to GDS and the views, runs `signoff run` in full and the project's scripts: skew, SLVT share, outline, rule check, scan shift on the final database, four-state reset on the final netlist, and draws the layout and trunk pictures |
| `make picture` | the layout picture of the final GDS (`build/figures/routed.png`, drawn by klayout off screen without the VDD and VSS shapes, M8, M9 and vias, and cut to 64 colours), copied by hand into `runs/` for a recorded run; `PICTURE_GDS=...` draws another stream file |
| `make trunk-picture` | the core_clk trunk of the final database (`build/figures/trunk.png`) on the outline and macros, one colour per layer, with trunk routing below M6 drawn enlarged; `PICTURE_DB=...` reads another database |
| `make bench`, `make mutants` | the sign-off function checks alone |
| `make model` | the Murphi protocol models (17 minutes on a loaded machine, outside ci) |
| `make vt-swap-check` | the threshold-swap rule of `make eco` on the kit's LEFs: every RVT cell has an LVT twin of the same size and pin shapes, and two cells of another size or other pins are refused (the check's own bad inputs) |
| `make figures-cases`, `make rule-check-cases`, `make scan-check-cases`, `make reset-x-cases`, `make spine-check-cases`, `make model-check-cases`, `make picture-cases` | each project check run on its bad copies, which must fail |

Give every flow target the same `NUM_CORES` (8 for the recorded runs). A stage reruns when the content of its
inputs or the command-line settings change, and the thread count is one of them, since it can move the results.
`build/` may be a link to a cache folder.
