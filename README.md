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

![routed layout](runs/r24_routed.png)

The picture is the final GDS of run r24 (0fd92c5), the base layers with the flush and counter repairs, drawn by
`make picture` without the supply network: the macro row along the north edge in five facing pairs with their read buses down the channels,
the logic band below, and the interface pins on the south edge.

## State

The signed-off release is **2.0**: commit 4ded965, tagged `v2.0` (doc/release_2.0.rst, run r23). Release 1.3
(df9490d, `v1.3`, run r19, 85.21 mW) is the one before it.

After release 2.0, `rtl/` holds two repairs (5ac5959; interface, Enables and flush and Registers). Intake now
waits for the flush request to fall, so a `FLUSH` write that the ring node joins after the drop covers every
block fetched before it. A request that finds its block decoding while the allocating request's encoded lookup
is still open is counted when that lookup returns, as a decoded hit when it hits. CI's supply-grid check now
runs on a copy of the global placement legalised in memory and fails on a cut followpin rail (e2f10e8). The flush
and counter bench (`tb/unit/glc_flush_count_tb.sv`) fails on release 2.0's RTL and passes on the repaired RTL;
it is an extra bench in the sign-off configuration, so the coverage and mutants checks run it in sign-off and CI.

New base layers with the repairs were built in run r24 (runs/r24_flush_counters.rst), a clean clone at 10
threads. On 0fd92c5, with its views committed, `signoff run signoff/glc.toml` ended **`SIGNOFF PASS glc: 29
passed`** with power 68.97 mW, setup at SS +12.3 ps, hold at FF +8.3 ps and the rule check at 0 / 0 / 0 / 0,
and CI passed on a clean clone of 0fd92c5 with an empty `HOME`. On 1460817 in the same clone, `signoff run
signoff/glc.toml --release` ended `SIGNOFF PASS glc: 30 passed` and `make base-check` passed against
`base/v2_1.manifest` (49 inputs, 2 settings, 2 tools and 3 results equal). **`make signoff` still fails there on two of the
project's own checks**, so r24 is not tagged as a release:

* `figures`: four address inputs of encoded banks 2 and 3 are behind two hold cells, against the plan's one
  delay cell per macro input. The route stage's shared-hold step keeps a hold cell that bank 1's input needs and
  cannot clear the others behind it.
* `trunk-joins`: on `clock_tap_3_group_18_net` the router reached two clock-gate pins by an M1 to M3 branch from
  a third gate's pin (pins 0.598 um apart, allowed under 0.3 um), so they hang on that pin's shape and not on
  via stacks of their own. Sign-off's routing and LVS checks see the net connected.

Both need the route or trunk stage run again; neither was repaired. `base/v2_1.manifest` is written from r24's
build, so the metal-only stage holds its base to r24's layout; `base/v2_0.manifest` stays for release 2.0's base,
which the stage checks at 4ded965. The trial change (`tests/cases/eco_trial`) is mapped on release 2.0's base: `map.py`
builds the read decode from a third spare module, and its change file was written from a clean rebuild of release
2.0 whose `make base-check` passed against `base/v2_0.manifest`. In that clone `make eco-metal` and `make
eco-metal-checks` passed (timing unchanged, rule check 0/0/0/0, trunk joins 0 not allowed, 0 cells added or moved),
and `signoff run signoff/glc_eco.toml -D eco=trial` passed 29 checks and failed only `record`, since the trial
keeps no row in `runs/signoff.csv`; it is not signed off (tests/cases/eco_trial/README.rst). The `[frozen]` except
and the crossing entry in `signoff/glc_eco.toml` name the trial's spare flop (`spare_52_dff`), so another change
must replace them. The change file runs from a checkout of `v2.0` with that folder and `signoff/glc_eco.toml`
copied in.

Where the power went (`make power-breakdown`): on release 1.3 (run r19, runs/r19_power_breakdown.txt) 72.32 mW
was in the macros, of which 33.00 mW are the fixed figures of the specification and 37.08 mW the fakeram views'
clock pin energy on every edge, 27.37 mW of it in cycles with the chip enable low; 12.89 mW was in the standard
cells. Gating the six macros that are idle in 93 to 97% of the workload's cycles took the macros to 55.95 mW
(runs/r23_power_breakdown.txt); the standard cells are 12.92 mW. The tree-stage estimate (`make
power-estimate`, calibrated on r19's own tree database, runs/r19_power_calibration.txt) read 68.96 mW for
development run r20, 0.07 mW from its sign-off.

The core clock tree is built by script from the floorplan (specification, Clock tree): a root, two spines, taps,
group buffers and some 1,200 leaf drivers that are buffers or cloned clock gates, with the ungated macros on a
branch of the same trunk and the gated macros' own gates on a gate tap of their half. The clock trunk is routed by
a stage of its own (`make trunk`; specification, Clock trunk). Pins of one trunk net under 0.3 um apart share one
via stack region (106 in r24), which `make trunk-joins` allows and the requirements do not settle.

| target | specification | measured | run |
|---|---|---|---|
| power | release 2.0: at most 76.69 mW (10% below release 1.3's 85.21 mW), TT, workload, fixed macro figures | 68.97 mW (macros 55.97, standard cells 13.00) | r24 |
| core clock, setup | 943 ps at SS, uncertainty 28 ps, 5% OCV | +12.3 ps at SS, +158.6 ps at TT, +217.2 ps at FF | r24 |
| hold | at least +6 ps everywhere (margin for the top), uncertainty 8 ps | `func`: +34.4 ps at SS, +20.9 ps at TT, +8.3 ps at FF | r24 |
| shift mode | 10 ns, both clocks from the tester | setup +697.6 ps at SS; hold +24.8 ps at SS, +20.9 ps at TT, +8.3 ps at FF | r24 |
| core skew | 80 ps, macros included | 64.2 ps over 9,567 registers and macros (own script, extracted) | r24 |
| clock insertion | about 250 ps at SS (the plan of the designed tree) | 222.3 to 286.5 ps at SS (own script), mean 249.2 ps at the port registers (sign-off), 218 trunk nets | r24 |
| macro clock | 0 to 30 ps early against the flops that feed it; at most one delay cell per macro input | all 13 macros 4.7 to 17.1 ps early; **four address inputs of encoded banks 2 and 3 behind two hold cells (project check fails)** | r24 |
| hit latency | 6 cycles at most | 6 | bench, r24 |
| hit throughput | 1000 triangles per 1000 cycles | 1000 | bench, r24 |
| decode time | 8 cycles (two lanes) | 8 | bench, r24 |
| `DECODE_CYCLES` held by `counter_enable` | release 1.3's function | bench `decode_hold` passes | bench, r24 |
| joined flush, hit counters | interface, Enables and flush and Registers | flush and counter bench: all four runs pass (fail on release 2.0's RTL) | 4306ee7, r24 |
| outline | 2:1 at 52% starting utilization, the tile of release 1.3 | die 292.864 x 146.432 um, core 41,911 um2, 52.21% at floorplan, 54.04% routed; abstract's pins, size and pin order equal release 1.3's | r24 |
| spare cells | 54 modules (release 1.3's), every register and macro pin group within about 20 um | 54 modules, 648 cells (1.31%); registers at most 15.35 um from a spare flop, macro pin groups at most 16.80 um from a module; none in use | r24 |
| SLVT share | 25% of instances at most | 0% (LVT and RVT only) | r24 |
| static IR drop | 3% per rail | VDD 0.78%, VSS 0.73% | r24 |
| slew and clock slew | Liberty and sign-off limits | electrical passed (worst data slew 313.5 ps at SS, limit 320); worst clock slew 49.6 ps | r24 |
| routing, DRC, LVS | clean, no DRC class beyond a stock block's | 0 router violations, DRC nothing beyond the 53,021 stock markers, on the 90 of 450 windows that the deck runs; LVS clean | r24 |
| rule check | zero trunk, padding and reserved-track faults | trunk shapes off M6/M7 0, padding 0, reserved tracks 0, abstract 0; **trunk joins 106, 1 not allowed, 1 net seen in two groups (project check fails)** | r24 |
| scan shift, four-state reset | every chain shifts; no control output unknown | 17 chains pass without delays and with SDF; reset passes on RTL and the final netlist | r24 |
| views | spine crosses, models agree | spine check passes on the r24 abstract; model comparison at SS and FF run (40 rows) | r24 |

The r24 figures come from its sign-off on 0fd92c5 with `--record` (runs/signoff.csv) and the project's scripts on
its final database (runs/r24_flush_counters.rst). Release 2.0's figures are in doc/release_2.0.rst and
Release 1.3's figures are in doc/release_1.3.rst. The
timing and power figures rest on the typical-only views of the fakeram macros and are estimates; the power saved
by the macro gates rests on those views charging the clock pin on every edge, which a real macro that gates its own
clock by its chip enable would partly do itself.

`LANES` is 2.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL of the product, one module per file, top `glc` |
| `base/` | the manifest of the current base layers (`base/v2_1.manifest`, written by `make base-manifest` from run r24's build), which a metal-only change finds its base equal to, and release 2.0's (`base/v2_0.manifest`, read by the stage at 4ded965) |
| `eco/` | released metal-only changes, a folder each with its change file and its patches of `rtl/` and `tb/` (none yet on release 2.0's base), and the record of the spares they took (`eco/spares_used.txt`, empty) |
| `sram/`, `sim/` | simulation models of the fakeram macros (writes overwrite) and of the clock-gate cell |
| `tb/` | self-checking top-level testbench, twelve runs (the `decode_edge` run includes the `decode_hold` test) |
| `model/` | Python reference model and the Murphi protocol models |
| `constraints/` | SDC for the modes `func` and `shift` and for the flow |
| `flow/` | OpenROAD-flow-scripts configuration, floorplan, rules, pins, power grid and scan scripts, pin-order file |
| `signoff/` | sign-off configurations (the release `glc.toml`, its design tables, metal-only changes and the power estimate), the locked limits and the pending list |
| `views/` | the hand-off views that integration reads first (abstract, Liberty, pin order, rule-check report), and release 1.3's abstract in `views/reference` for `make abstract-compare` |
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
| `make ci` | the test command: reference-model tests, the reset X check on the RTL, `signoff --only lock,design,bench,coverage,mutants`, `make term-mutants term-mutants-cases`, the base flow through global placement with its checks and `make ci-check-cases`, `signoff --early` on the placed database, and `make vt-swap-check` |
| `make place`, `make cts`, `make grt`, `make trunk`, `make port_hold`, `make route`, `make eco`, `make ends`, `make final` | the flow into `build/flow`, stage by stage, to the final database and GDS (`eco` is the scripted repair of the routed database: it extracts, times and lists threshold swaps, and writes no database; `ends` makes those swaps on the route stage's own database and names each port's net after its port and every net apart from any instance, no new route) |
| `make views` | the hand-off views in `build/views` from the final database (GDS, LEF abstract, Liberty at SS, FF and TT, netlist, SPEF per corner, SDC per mode, pin order, rule-check report); `make views-build GLC_VIEW_DB=...` makes them from another routed database |
| `make views-commit` | copies the views that integration reads first (LEF, Liberty, pin order, rule-check report) from `build/views` into `views/` |
| `make spine-check`, `make model-check` | the spine laid and routed across two instances of the abstract, and the timing model's port figures against the block's own timing at SS and FF |
| `make signoff` | the release from a clean checkout: the base layers from `rtl/` to GDS, `make views`, `signoff run signoff/glc.toml` in full (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) and the project's scripts on the base's layout: skew, SLVT share, outline, rule check, trunk joins, spares (with the record of used spares), scan shift, four-state reset, spine check, model comparison, the abstract against release 1.3's, and the layout, trunk and spare pictures |
| `make spares`, `make spare-picture` | the spare modules of a database (`GLC_SPARE_DB`, default the final one): kinds, ties, dont_touch, distances to registers and macro pin groups; and their picture |
| `make eco-metal ECO=DIR` | a metal-only change on the base's final database, written as the flow variant `eco_NAME`. DIR holds `change.eco`, `rtl.patch` (a patch of `rtl/`), and optionally `tb.patch` (a patch of `tb/`) and `timing.txt`. The patches are applied to a copy in `build/eco/NAME`, never to `rtl/` or `tb/`. The stage first holds the base to `base/v2_1.manifest`, stops at once when that file is missing, and stops on its own timing (setup under 0 at SS, hold under +6 ps anywhere). `make eco-metal-checks ECO=DIR` runs the scan shift, the four-state reset and the spare check on it. Sign off with `signoff run signoff/glc_eco.toml -D eco=NAME`, which judges the layout against the patched copy |
| `make base-check`, `make base-manifest` | the base's stage inputs, settings, tools and final database, netlist and GDS against `base/v2_1.manifest`; and that manifest written from the release run's build, on a checkout whose inputs equal its commit |
| `make abstract-compare`, `make abstract-reference` | the built abstract's pins, size and pin order against release 1.3's (`views/reference/glc_v1_3.lef`, part of `make signoff`); and that copy written again from df9490d |
| `make term-mutants`, `make term-mutants-cases` | six mutants of the `DECODE_CYCLES` update term, each of which must fail the bench's `decode_hold` test; and a list whose mutant changes nothing, which must fail the check (both in `make ci`) |
| `make eco-change-cases`, `make eco-timing-cases`, `make ci-check-cases`, `make abstract-compare-cases` | the ECO apply step on its bad change files, the ECO stage's timing check on a slowed SPEF and a missing database, CI's placement check on three bad placements, two for its clock-pin test and one with a VDD followpin rail cut off the grid (in `make ci`), the abstract comparison on a moved pin; each must fail |
| `make picture` | the layout picture of the final GDS (`build/figures/routed.png`, drawn by klayout off screen without the VDD and VSS shapes, M8, M9 and vias, and cut to 64 colours), copied by hand into `runs/` for a recorded run; `PICTURE_GDS=...` draws another stream file |
| `make trunk-picture` | the core_clk trunk of the final database (`build/figures/trunk.png`) on the outline and macros, one colour per layer, with trunk routing below M6 drawn enlarged; `PICTURE_DB=...` reads another database |
| `make trunk-breakdown` | the rule check's trunk shapes off M6/M7 by layer and by distance from the nearest pin of their net (a report, `build/rule_check/trunk_breakdown.rpt`); `RULE_CHECK_DB=...` reads another database |
| `make trunk-joins` | groups of a trunk net's M1 to M5 shapes that join two of its pins (`build/rule_check/trunk_joins.rpt`), allowed only where the pins chain under 0.3 um, and whether one group of each trunk net's metal shapes touches all its pins; part of `make signoff` after release 1.1 |
| `make bench`, `make mutants` | the sign-off function checks alone |
| `make model` | the Murphi protocol models (17 minutes on a loaded machine, outside ci) |
| `make vt-swap-check` | the threshold-swap rule of `make eco` on the kit's LEFs: every RVT cell has an LVT twin of the same size and pin shapes, and two cells of another size or other pins are refused (the check's own bad inputs) |
| `make figures-cases`, `make rule-check-cases`, `make trunk-joins-cases`, `make scan-check-cases`, `make reset-x-cases`, `make spine-check-cases`, `make model-check-cases`, `make picture-cases` | each project check run on its bad copies, which must fail |

Every flow target runs with `NUM_CORES=10` unless told otherwise. That is the release's thread count, with which runs r12
to r19 were built (r8 and r10 used 12). A stage reruns when the content of its inputs or the command-line settings
change, and the thread count is one of them, since it can move the results. The base check holds it too. CI sets
a count of its own, since it builds no base to compare. `build/` may be a link to a cache folder.

## Release 1.3

Release 1.3 is rebuilt from its own commit, where its RTL copy, its metal-only change and release 1.2's manifest
remain: `git checkout v1.3` (df9490d) and `make signoff NUM_CORES=10`.
