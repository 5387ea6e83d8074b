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

![routed layout](runs/r14_routed.png)

The picture is the final GDS of run r14, drawn by `make picture` without the supply network: the macro row along the
north edge in five facing pairs with their read buses down the channels, the logic band below, and the interface
pins on the south edge. `runs/r14_trunk.png` shows the clock trunk of the same run, one colour per layer.

## State

It is **signed off** as release 1.1: commit a186e48, tagged `v1.1` (release note: doc/release_1.1.rst), run r14,
one `make signoff NUM_CORES=10` from a clean checkout of 00c59af (the commits up to a186e48 change no input of a
flow stage, and `make final` found every stage unchanged after the fast-forward), `SIGNOFF PASS glc: 30 passed; not
applicable: frozen, antenna, levels, faults`, and the same with `--release` at a186e48. The project's rule check
reads **trunk 0, padding 0, reserved tracks 0, abstract 0** on that routing, and every project script of `make
signoff` passed (runs/r14_release_1_1.rst). The table below gives r14's figures.

- The clock trunk is routed by a stage of its own (`make trunk`; specification, Clock trunk): the 220 trunk nets
  alone on a copy of the global-route database, in rounds of one router session each, with M2 to M5 open only in
  the rule check's 0.5 um window round each pin, then repair rounds for any net the rule check names; the route
  stage holds that wiring as FIXED. r14's trunk database is byte for byte r13b's, and its views equal the
  committed ones (sign-off's `rebuilt` passed).
- Pins of one trunk net under 0.3 um apart share one via stack region, where the router may join them on M1 to M5.
  The specification allows this, with its reason; `make trunk-joins` fails on any other join below M6 and on any
  trunk net left unconnected. r14: 104 such regions, 0 joins not allowed, 220 of 220 nets connected. Read
  strictly, the requirement's "M6 and M7 only" would count the 104, and the requirements do not settle it.
- Against release 1.0.1 (r10): setup at SS +14.8 against +13.1 ps; hold in `shift` at SS +1.7 against +6.1 ps, now
  the block's tightest hold figure (the path from `scan_in[14]` at the shift budget's 0 ps minimum input delay to
  its chain's first flop), because the last hold repair runs before the trunk stage (design review T6, open); the
  worst hold between registers is +8.6 ps at FF; hold at FF +8.6 against +5.6 ps; skew 61.7 against 61.3 ps; 1,410 um less wire.
- The design review of the trunk stage (doc/design_review.rst, rows T1 to T10): T1 (clean rebuild) is closed by r14;
  T2 (joins of close pins) by the specification's statement and the trunk-joins check; T3, T4 and T7 (the stage's
  scripts) at 00c59af; T5 (connection) by the trunk-joins check and LVS; T6 (hold before the trunk stage) is open;
  T8 to T10 are notes.
- `signoff/pending` is empty. Release 1.1 ran the trunk-joins check apart from `make signoff`, which runs it from the
  commit after the release on.

Release 1.0.1 (3f561d1, `v1.0.1`, doc/release_1.0.1.rst, run r10) signed off the same RTL with 638 trunk shapes
off M6/M7 in its rule check. Runs r12 (its clean rebuild), r13 and r13b (the first runs of the trunk stage) are in
runs/r12_r13.rst.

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
routes it first and alone (above), and r14's route reads 0 (runs/r14_trunk_breakdown.txt).

The hand-off views in `views/` (LEF, Liberty at SS, FF and TT, pin order, and a rule-check report that reads 0 / 0 /
0 / 0) were committed from run r13b (a1c8761); run r14 rebuilt them byte for byte (the Liberty models with 0 entries
differing). They are named under `[[rebuilt]]`, so they are checked against the views of every full sign-off. Release 1.0.1 holds r8's views (the LEF and Liberty models at bee7497, the rule-check
report at e87c951), which r10 rebuilt byte for byte but for 4 Liberty lines each within 0.0011 ps. RTL is frozen at
commit e52d668.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 943 ps at SS, uncertainty 28 ps, 5% OCV | +14.8 ps at SS, +148.0 ps at TT, +202.4 ps at FF | r14 (00c59af, release a186e48) |
| hold | at FF, uncertainty 8 ps | +8.6 ps at FF, +21.7 ps at TT, +33.8 ps at SS | r14 |
| shift mode | 10 ns, both clocks from the tester | setup +716.7 ps at SS; hold +1.7 ps at SS, +7.6 ps at TT, +8.6 ps at FF | r14 |
| core skew | 80 ps, macros included | 61.7 ps over 9,513 registers and macros (own script, extracted); sign-off 61.7 ps | r14 |
| clock insertion | about 250 ps at SS (the plan of the designed tree) | 217.8 to 279.6 ps at SS (own script), mean 246.9 ps (sign-off), 378 clock buffers, 220 trunk nets | r14 |
| macro clock | 0 to 30 ps early against the flops that feed it | all 13 macros 2.0 to 25.0 ps early | r14 |
| macro input hold | at most one delay cell per input | no input behind more than one hold cell | r14 |
| hit latency | 6 cycles at most | 6 | bench, e52d668 |
| hit throughput | 1000 triangles per 1000 cycles | 1000 | bench, e52d668 |
| decode time | 8 cycles (two lanes) | 8 | bench, e52d668 |
| outline | 2:1 at 52% starting utilization | die 292.864 x 146.432 um, core 41,911 um2, 51.92% at floorplan, 53.65% routed | r14 |
| SLVT share | 25% of instances at most | 0% (LVT and RVT only) | r14 |
| static IR drop | 3% per rail | VDD 2.38%, VSS 2.60% | r14 |
| slew and clock slew | Liberty and sign-off limits | electrical passed; worst clock slew 51.2 ps (limit 60 at TT) | r14 |
| routing, DRC, LVS | clean, no DRC class beyond a stock block's | 0 router violations, DRC nothing beyond the 52,725 stock markers (90 of 450 windows), LVS clean | r14 |
| rule check | zero trunk, padding and reserved-track faults | trunk shapes off M6/M7 0, padding 0, reserved tracks 0, abstract 0; trunk joins: 104 shared via stack regions, 0 not allowed, 220 of 220 trunk nets connected (release 1.0.1, r10: trunk 638) | r14; trunk joins at a186e48 |
| scan shift, four-state reset | every chain shifts; no control output unknown | 17 chains pass without delays and with SDF at FF and SS; reset passes on the RTL and the final netlist | r14 |
| views | spine crosses, models agree | spine check passes on the r14 abstract; model comparison at SS and FF run (doc/integration.rst) | r14 |

Runs r1 to r14, p6, p7, b1 and the trials t1 and t2 are described in `runs/`. The table's r14 figures come from its
`make signoff` of 00c59af (sign-off and the project's scripts on its final database) and its release run at
a186e48; they equal r13b's.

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
| `make signoff` | rebuilds the block from a clean checkout to GDS and the views, runs `signoff run` in full and the project's scripts: skew, SLVT share, outline, rule check, trunk joins, scan shift on the final database, four-state reset on the final netlist, and draws the layout and trunk pictures |
| `make picture` | the layout picture of the final GDS (`build/figures/routed.png`, drawn by klayout off screen without the VDD and VSS shapes, M8, M9 and vias, and cut to 64 colours), copied by hand into `runs/` for a recorded run; `PICTURE_GDS=...` draws another stream file |
| `make trunk-picture` | the core_clk trunk of the final database (`build/figures/trunk.png`) on the outline and macros, one colour per layer, with trunk routing below M6 drawn enlarged; `PICTURE_DB=...` reads another database |
| `make trunk-breakdown` | the rule check's trunk shapes off M6/M7 by layer and by distance from the nearest pin of their net (a report, `build/rule_check/trunk_breakdown.rpt`); `RULE_CHECK_DB=...` reads another database |
| `make trunk-joins` | groups of a trunk net's M1 to M5 shapes that join two of its pins (`build/rule_check/trunk_joins.rpt`), allowed only where the pins chain under 0.3 um, and whether one group of each trunk net's metal shapes touches all its pins; part of `make signoff` after release 1.1 |
| `make bench`, `make mutants` | the sign-off function checks alone |
| `make model` | the Murphi protocol models (17 minutes on a loaded machine, outside ci) |
| `make vt-swap-check` | the threshold-swap rule of `make eco` on the kit's LEFs: every RVT cell has an LVT twin of the same size and pin shapes, and two cells of another size or other pins are refused (the check's own bad inputs) |
| `make figures-cases`, `make rule-check-cases`, `make trunk-joins-cases`, `make scan-check-cases`, `make reset-x-cases`, `make spine-check-cases`, `make model-check-cases`, `make picture-cases` | each project check run on its bad copies, which must fail |

Give every flow target the same `NUM_CORES` (12 for runs r8 and later, 8 before). A stage reruns when the content of its
inputs or the command-line settings change, and the thread count is one of them, since it can move the results.
`build/` may be a link to a cache folder.
