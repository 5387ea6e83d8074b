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

![routed layout](runs/r19_routed.png)

The picture is the final GDS of run r19 (release 1.3), drawn by `make picture` without the supply network: the
macro row along the north edge in five facing pairs with their read buses down the channels, the logic band below,
and the interface pins on the south edge. `runs/r19_trunk.png` shows the clock trunk of the same run, one colour
per layer, and `runs/r19_spares.png` the 54 spare modules with the 20 um edge of their reach and, in red, the six
spares that release 1.3 took.

## State

It is **signed off** as release 1.3: commit df9490d, tagged `v1.3` (release note: doc/release_1.3.rst), run r19.
Release 1.3 holds `DECODE_CYCLES` while `counter_enable` is 0 (interface, Ring node, Registers), made in metal only
on release 1.2's base layers. Run r19 is one `make signoff NUM_CORES=10 SIGNOFF_ARGS=--record` on a clean clone of
df9490d, run start to end without a stop or a change, exit status 0: it built the base from `base/rtl`, held it to
release 1.2's (`base-check` PASS), made the change, built the views from the changed layout, signed it off
(`SIGNOFF PASS glc-eco-decode-hold: 30 passed`) and ran every project check. `signoff run
signoff/glc_eco_decode_hold.toml --release` on that build ended `SIGNOFF PASS glc-eco-decode-hold: 31 passed; not
applicable: antenna, levels, faults` with `release` true. CI (`.ci/run`, empty HOME) passed on a clean clone of
df9490d before the tag. The rule check reads **trunk 0, padding 0, reserved tracks 0, abstract 0**
(runs/r19_release_1_3.rst).

- **The change** (eco/decode_hold): a decode window counts only when the enable is 1 at its end. Five gates of
  spare module 53 and the buffer of module 16, 12 nets rerouted on M1 to M6 (vias VIA12 to VIA56), nothing else
  moved, fill identical, trunk and supplies unchanged. `frozen` holds base layers, pins, pin order, outline, ports,
  clock tree and V7 to M9; `equiv` proves the layout against `rtl/`. The directed `decode_hold` test fails on
  release 1.2's RTL (`make bench-base-rtl`) and passes on `rtl/`; six mutants of the new term fail it in CI.
- **The base** is release 1.2's: `make base-check` compares every base stage input, the thread count, the tools and
  the final DEF, netlist and GDS (dates zeroed) with `base/v1_2.manifest`; a rebuild of the v1.2 tag in another
  folder (run r17) passed it.
- **Timing point:** the term goes in after the compare (keep select +501.8 ps before, +447.9 ps after at SS). The
  first attempt, reading `done_valid` at the ring node, was stopped by the ECO stage's own timing at -65.9 ps; the
  second buffers it beside its register.
- Open items are listed in doc/release_1.3.rst (What is open) and in the design review (rows E15, E17, E18);
  `signoff/pending` is empty.

Release 1.2 (b829706, `v1.2`, doc/release_1.2.rst, run r16) is the base layers with the function before this
change; its layout is the base of release 1.3. Release 1.1 (a186e48, `v1.1`, doc/release_1.1.rst, run r14) is the design without spares or the port hold
stage. Releases 1.0.1 (3f561d1, `v1.0.1`, run r10) and 1.0 (ee821da, `v1.0`, run r8) are described in their
release notes; runs r1 to r19 are in `runs/`.

The core clock tree is built by script from the floorplan (specification, Clock tree): a root, two spines, 22 taps,
about 180 groups and some 1,150 leaf drivers that are buffers or cloned clock gates, with the macros on a branch of
the same trunk. The clock trunk is routed by a stage of its own (`make trunk`; specification, Clock trunk): the 220
trunk nets alone on a copy of the global-route database, with M2 to M5 open only round each pin, held as FIXED
wiring in the route stage. Pins of one trunk net under 0.3 um apart share one via stack region (113 in r19), which
`make trunk-joins` allows and the requirements do not settle. The base layers' RTL is frozen at commit e52d668 (`base/rtl`); the one change since, release 1.3's, is in `rtl/`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 943 ps at SS, uncertainty 28 ps, 5% OCV | +16.7 ps at SS, +152.4 ps at TT, +206.2 ps at FF | r19 |
| hold | at least +6 ps everywhere (margin for the top), uncertainty 8 ps | `func`: +33.4 ps at SS, +21.1 ps at TT, +8.6 ps at FF | r19 |
| shift mode | 10 ns, both clocks from the tester | setup +715.3 ps at SS; hold +25.4 ps at SS, +21.1 ps at TT, +8.6 ps at FF | r19 |
| core skew | 80 ps, macros included | 66.3 ps over 9,513 registers and macros (own script, extracted) | r19 |
| clock insertion | about 250 ps at SS (the plan of the designed tree) | 221.1 to 287.3 ps at SS (own script), mean 252.1 ps (sign-off), 220 trunk nets | r19 |
| macro clock | 0 to 30 ps early against the flops that feed it | all 13 macros 5.7 to 24.9 ps early | r19 |
| macro input hold | at most one delay cell per input | no input behind more than one hold cell | r19 |
| metal-only change | base layers of release 1.2, change in spares | `frozen` 0 changes; 12 nets rerouted on M1 to M6; 6 spares taken; `DECODE_CYCLES` held by `counter_enable` (bench `decode_hold` passes, fails on release 1.2's RTL) | r19 |
| hit latency | 6 cycles at most | 6 | bench, r19 |
| hit throughput | 1000 triangles per 1000 cycles | 1000 | bench, r19 |
| decode time | 8 cycles (two lanes) | 8 | bench, r19 |
| outline | 2:1 at 52% starting utilization | die 292.864 x 146.432 um, core 41,911 um2, 51.92% at floorplan, 54.18% routed | r19 |
| spare cells | about 1% of the instances, every register and macro pin group within about 20 um | 54 modules, 648 cells (1.32%); registers at most 15.2 um from a spare flop, macro pin groups at most 16.6 um from a module | r19 |
| SLVT share | 25% of instances at most | 0% (LVT and RVT only) | r19 |
| static IR drop | 3% per rail | VDD 2.38%, VSS 2.60% | r19 |
| slew and clock slew | Liberty and sign-off limits | electrical passed; worst clock slew 55.0 ps (limit 60 at TT) | r19 |
| routing, DRC, LVS | clean, no DRC class beyond a stock block's | 0 router violations, DRC nothing beyond the 53,262 stock markers, LVS clean | r19 |
| rule check | zero trunk, padding and reserved-track faults | trunk shapes off M6/M7 0, padding 0, reserved tracks 0, abstract 0; trunk joins: 113 shared via stack regions, 0 not allowed, 220 of 220 connected | r19 |
| scan shift, four-state reset | every chain shifts; no control output unknown | 17 chains pass without delays and with SDF at FF and SS; reset passes on the final netlist | r19 |
| views | spine crosses, models agree | spine check passes on the r19 abstract; model comparison at SS and FF run (40 rows) | r19 |

The table's r19 figures come from its sign-off with `--record` and its `--release` run, both on the build of
df9490d, and the project's scripts on its changed layout (runs/r19_release_1_3.rst). Most equal release 1.2's
(run r16), since the change touches 12 nets.

`LANES` is 2. The first full synthesis (run p1) gave 43,281 cells with the 13 macros and 96 clock gates.

Open items are listed in doc/release_1.3.rst; `signoff/pending` is empty. The figures come from the runs in
`runs/`, each named there with its commit. The timing figures rest on the typical-only views of the fakeram macros and are estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL of the product, one module per file, top `glc` |
| `base/` | the manifest of the release's base layers (`base/v2_0.manifest`, written by `make base-manifest` from the release run), which a metal-only change finds its base equal to |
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
| `make eco-metal ECO=DIR` | a metal-only change on the base's final database, written as the flow variant `eco_NAME`. DIR holds `change.eco`, `rtl.patch` (a patch of `rtl/`), and optionally `tb.patch` (a patch of `tb/`) and `timing.txt`. The patches are applied to a copy in `build/eco/NAME`, never to `rtl/` or `tb/`. The stage first holds the base to `base/v2_0.manifest`, stops at once when that file is missing, and stops on its own timing (setup under 0 at SS, hold under +6 ps anywhere). `make eco-metal-checks ECO=DIR` runs the scan shift, the four-state reset and the spare check on it. Sign off with `signoff run signoff/glc_eco.toml -D eco=NAME`, which judges the layout against the patched copy |
| `make base-check`, `make base-manifest` | the base's stage inputs, settings, tools and final database, netlist and GDS against `base/v2_0.manifest`; and that manifest written from the release run's build, on a checkout whose inputs equal its commit |
| `make abstract-compare`, `make abstract-reference` | the built abstract's pins, size and pin order against release 1.3's (`views/reference/glc_v1_3.lef`, part of `make signoff`); and that copy written again from df9490d |
| `make term-mutants`, `make term-mutants-cases` | six mutants of the `DECODE_CYCLES` update term, each of which must fail the bench's `decode_hold` test; and a list whose mutant changes nothing, which must fail the check (both in `make ci`) |
| `make eco-change-cases`, `make eco-timing-cases`, `make ci-check-cases`, `make abstract-compare-cases` | the ECO apply step on its bad change files, the ECO stage's timing check on a slowed SPEF and a missing database, CI's clock-pin test on two bad placements (in `make ci`), the abstract comparison on a moved pin; each must fail |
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
