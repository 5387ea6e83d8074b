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

![routed layout](runs/r10_routed.png)

The picture is the final GDS of run r10, drawn by `make picture` without the supply network: the macro row along the
north edge in five facing pairs with their read buses down the channels, the logic band below, and the interface
pins on the south edge. `runs/r10_trunk.png` shows the clock trunk of the same run, one colour per layer.

## State

It is **signed off** as release 1.0.1: commit 3f561d1, tagged `v1.0.1` (release note: doc/release_1.0.1.rst), run
r10, one `make signoff NUM_CORES=12` from a clean checkout, `SIGNOFF PASS glc: 30 passed; not applicable: frozen,
antenna, levels, faults`, and the same with `--release`. Beside it stood one miss of the project's own rule check:
638 clock trunk shapes off M6/M7. The table below still gives r10's figures.

Release 1.1 is **not made**; the trunk count is closed on a build that is not yet a clean checkout:

- Run r12, a clean checkout of 7b3f81c (the flow before the trunk stage), rebuilt r10's block to the figure and
  ended `SIGNOFF PASS` (30 passed), its release run too; its rule check reads 638 (runs/r12_r13.rst).
- The flow now has a trunk stage (4ebb1db, repair rounds cc2720d; specification, Clock trunk): the trunk nets are
  routed alone on a copy of the global-route database, in rounds of one router session each, with M2 to M5 open only
  in the rule check's 0.5 um window round each pin, and the route stage holds that wiring as FIXED. The trials that
  led there are in runs/t2_trunk_trials.rst, the three methods of the trunk work in runs/t1_trunk_trials.rst and
  runs/t2_stack_case.txt.
- Run r13, a clean checkout of 4ebb1db (no repair round yet), routed with 0 violations and its `signoff run` failed
  only `rebuilt`, since the committed views were r8's; its rule check reads **3** trunk shapes, all of
  `clock_root_net`, on M5 inside another net's window.
- Run r13b took r13's trunk rounds, added cc2720d's repair round by hand and ran `make signoff` from the route on. Its
  rule check reads **trunk 0, padding 0, reserved tracks 0, abstract 0**; its `signoff run` failed only `rebuilt`, on
  the same old views; setup +14.8 ps at SS, hold +8.6 ps at FF and +1.7 ps in `shift` at SS, skew 61.7 ps, IR drop
  2.60%. The views in `views/` are now r13b's (a1c8761), and `signoff run signoff/glc.toml --release` on r13b's
  build at a1c8761 ended `SIGNOFF PASS glc: 30 passed; not applicable: frozen, antenna, levels, faults`, `rebuilt`
  included. r13b is not a clean checkout, so that pass is a preview and no release is tagged from it.
- Left for release 1.1: one `make signoff` from a clean checkout of the current commit (about 2 h 50 min at 10
  threads, the trunk stage 40 to 50 minutes of it), which should rebuild r13b's block and views, then `signoff run
  signoff/glc.toml --release` on that build, the tag `v1.1` and its release note. `signoff/pending` keeps the trunk
  row until that run reads zero. A reading of the trunk stage (doc/design_review.rst, rows T1 to T10) left two
  must-fix rows open: that clean rebuild (T1), and joins of two close pins of one net below M6, which the rule
  check accepts as via stacks when they lie within 0.5 um of one pin (T2); the rest are weaknesses of the stage's
  own scripts, listed there.

Release 1.0.1 holds the design of release 1.0 (commit ee821da, tagged `v1.0`, doc/release_1.0.rst), which was built
in two steps (run r8: a clean checkout of f682932, then the fixes of the stages after routing pulled into the same
clone). The one-command rebuild of 56d2f84 (run r9) stopped in the final stage on a missing `5_route.sdc`, which the
repair stage had written until it stopped writing a database; r8's build still held the file. 3f561d1 has the `ends`
stage copy it by the flow's own step. Runs r8, r9 and r10 give the same databases through the tree (byte for byte),
the same route (0 violations, 560,953 um of wire, 592,268 vias) and the same sign-off figures.

The main fault was the repair stage's: it wrote the database of its own session, whose extraction had ordered every
wire into long paths and dropped the router's extensions and patches at the joints. That gave 33,906 routing
violations, 26,138 DRC markers beyond a stock block's and wire ends missing from the GDS at e689734, and it was the
cause of the same classes in runs r4 and r5. Since e87c951 the repair stage writes no database: it lists threshold
swaps, and `make ends` makes them on the route stage's database as the router wrote it, with the port nets renamed.

The route stage now meets timing by itself. The repairs after the tree and after global routing keep 20 ps of setup
margin, 15 ps of hold margin and a 20% slew and capacitance margin, for the 13 ps by which global-route estimates
read better than extraction (run b1; in r8 they read 5.0 ps better on setup and 9.4 ps on hold); every data port gets
a buffer; the macro-input hold chains are merged into one delay cell each before the detailed route. The repair after
routing only swaps threshold flavours, since an LVT and an RVT cell share their layout and pins
(`make vt-swap-check`); in r8 there was nothing to swap, and on r7's route it took setup from -5.5 to +10.8 ps with 10
swaps (trial p7). The incremental repair route of runs r4 to r7 is gone.

The core clock tree is built by script from the floorplan (specification, Clock tree): a root, two spines, 22 taps,
about 180 groups and 1,157 leaf drivers that are buffers or cloned clock gates (10 registers a gate at most), with the
macros on a branch of the same trunk and no delay chains; the macro taps, groups and leaves are sized to put each
macro 18 ps ahead of the registers that feed it. In r10 (as in r8) it has 378 clock buffers and 220 trunk nets, 61.3 ps
of skew and every macro inside its window. Routed among every other net, as up to r12, the trunk leaves 638 shapes off
M6/M7, all within 5 um of a trunk pin (`make trunk-breakdown`, runs/r10_trunk_breakdown.txt); the trunk stage
routes it first and alone (above), and r13b's route reads 0.

The hand-off views in `views/` are r13b's, built by its `make views` (LEF, Liberty at SS, FF and TT, pin order, and a
rule-check report that reads 0 / 0 / 0 / 0). They are named under `[[rebuilt]]`, so they are checked against the
views of the next full sign-off. Release 1.0.1 holds r8's views (the LEF and Liberty models at bee7497, the rule-check
report at e87c951), which r10 rebuilt byte for byte but for 4 Liberty lines each within 0.0011 ps. RTL is frozen at
commit e52d668.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 943 ps at SS, uncertainty 28 ps, 5% OCV | +13.1 ps at SS, +145.8 ps at TT, +199.8 ps at FF | r10 (3f561d1) |
| hold | at FF, uncertainty 8 ps | +5.6 ps at FF, +22.1 ps at TT, +33.6 ps at SS | r10 (3f561d1) |
| shift mode | 10 ns, both clocks from the tester | setup +716.8 ps at SS; hold +5.6 ps at FF, +6.1 ps at SS | r10 (3f561d1) |
| core skew | 80 ps, macros included | 61.3 ps over 9,513 registers and macros (own script, extracted) | r10 (3f561d1) |
| clock insertion | about 250 ps at SS (the plan of the designed tree) | 215.1 to 276.4 ps at SS (own script), 378 clock buffers, 220 trunk nets | r10 (3f561d1) |
| macro clock | 0 to 30 ps early against the flops that feed it | all 13 macros 0.7 to 27.7 ps early | r10 (3f561d1) |
| macro input hold | at most one delay cell per input | no input behind more than one hold cell | r10 (3f561d1) |
| hit latency | 6 cycles at most | 6 | bench, e52d668 |
| hit throughput | 1000 triangles per 1000 cycles | 1000 | bench, e52d668 |
| decode time | 8 cycles (two lanes) | 8 | bench, e52d668 |
| outline | 2:1 at 52% starting utilization | die 292.864 x 146.432 um, core 41,911 um2, 51.92% at floorplan, 53.65% routed | r10 (3f561d1) |
| SLVT share | 25% of instances at most | 0% (LVT and RVT only) | r10 (3f561d1) |
| static IR drop | 3% per rail | VDD 2.38%, VSS 2.60% | r10 (3f561d1) |
| slew and clock slew | Liberty and sign-off limits | electrical passed; worst clock slew 51.6 ps (limit 60 at TT) | r10 (3f561d1) |
| routing, DRC, LVS | clean, no DRC class beyond a stock block's | 0 router violations, DRC nothing beyond the 53,185 stock markers (90 of 450 windows), LVS clean | r10 (3f561d1) |
| rule check | zero trunk, padding and reserved-track faults | trunk shapes off M6/M7 638 (missed), padding 0, reserved tracks 0, abstract 0; r13 (4ebb1db, clean checkout): trunk 3; r13b (cc2720d, not a clean checkout): 0 / 0 / 0 / 0 | r10 (3f561d1); r13, r13b |
| scan shift, four-state reset | every chain shifts; no control output unknown | 17 chains pass without delays and with SDF at FF and SS; reset passes on the RTL and the final netlist | r10 (3f561d1) |
| views | spine crosses, models agree | spine check passes on the r10 abstract; model comparison at SS and FF run (doc/integration.rst) | r10 (3f561d1) |

Runs r1 to r13b, p6, p7, b1 and the trials t1 and t2 are described in `runs/`. The table's r10 figures come from its `make signoff` at
3f561d1 (sign-off and the project's scripts on its final database) and its release run; they equal r8's.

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
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make ends`, `make final` | the flow into `build/flow`, stage by stage, to the final database and GDS (`eco` is the scripted repair of the routed database: it extracts, times and lists threshold swaps, and writes no database; `ends` makes those swaps on the route stage's own database and names each port's net after its port, no new route) |
| `make views` | the hand-off views in `build/views` from the final database (GDS, LEF abstract, Liberty at SS, FF and TT, netlist, SPEF per corner, SDC per mode, pin order, rule-check report); `make views-build GLC_VIEW_DB=...` makes them from another routed database |
| `make views-commit` | copies the views that integration reads first (LEF, Liberty, pin order, rule-check report) from `build/views` into `views/` |
| `make spine-check`, `make model-check` | the spine laid and routed across two instances of the abstract, and the timing model's port figures against the block's own timing at SS and FF |
| `make signoff` | rebuilds the block from a clean checkout to GDS and the views, runs `signoff run` in full and the project's scripts: skew, SLVT share, outline, rule check, scan shift on the final database, four-state reset on the final netlist, and draws the layout and trunk pictures |
| `make picture` | the layout picture of the final GDS (`build/figures/routed.png`, drawn by klayout off screen without the VDD and VSS shapes, M8, M9 and vias, and cut to 64 colours), copied by hand into `runs/` for a recorded run; `PICTURE_GDS=...` draws another stream file |
| `make trunk-picture` | the core_clk trunk of the final database (`build/figures/trunk.png`) on the outline and macros, one colour per layer, with trunk routing below M6 drawn enlarged; `PICTURE_DB=...` reads another database |
| `make trunk-breakdown` | the rule check's trunk shapes off M6/M7 by layer and by distance from the nearest pin of their net (a report, `build/rule_check/trunk_breakdown.rpt`); `RULE_CHECK_DB=...` reads another database |
| `make trunk-joins` | groups of a trunk net's M1 to M5 shapes that join two of its pins (`build/rule_check/trunk_joins.rpt`), allowed only where the pins chain under 0.3 um, and whether one group of each trunk net's metal shapes touches all its pins; not part of `make signoff` |
| `make bench`, `make mutants` | the sign-off function checks alone |
| `make model` | the Murphi protocol models (17 minutes on a loaded machine, outside ci) |
| `make vt-swap-check` | the threshold-swap rule of `make eco` on the kit's LEFs: every RVT cell has an LVT twin of the same size and pin shapes, and two cells of another size or other pins are refused (the check's own bad inputs) |
| `make figures-cases`, `make rule-check-cases`, `make trunk-joins-cases`, `make scan-check-cases`, `make reset-x-cases`, `make spine-check-cases`, `make model-check-cases`, `make picture-cases` | each project check run on its bad copies, which must fail |

Give every flow target the same `NUM_CORES` (12 for runs r8 and later, 8 before). A stage reruns when the content of its
inputs or the command-line settings change, and the thread count is one of them, since it can move the results.
`build/` may be a link to a cache folder.
