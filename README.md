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

![routed layout](runs/r26_routed.png)

The picture is the final GDS of run r26 (0431c86), drawn by `make picture` without the supply network. The macro
row runs along the north edge in five facing pairs, with their read buses down the channels. The logic band lies
below, and the interface pins are on the south edge.

## State

**Run r26 (runs/r26_via_enclosure.rst) is signed off: `SIGNOFF PASS glc: 28 passed`.** It is built from an empty
folder in a clean clone of 0431c86, and its views and manifest are committed at 55f59a0. Every project check
passed; the via enclosure check passed at 3b848b9, which counts V1.M1.EN.1 as a stock class. This layout is built from the current `rtl/` and is not tagged as a
release. The last tagged release is **2.0** (4ded965, `v2.0`; doc/release_2.0.rst, run r23), and its RTL lacks the
two repairs below. Release 1.3 (df9490d, `v1.3`, run r19, 85.21 mW) came before it.

* **RTL repairs since release 2.0** (5ac5959; interface, Enables and flush and Registers):
  * Intake waits for the flush request to fall, so a `FLUSH` write that the ring node joins after the drop
    covers every block fetched before it.
  * A request that finds its block decoding while the allocating request's encoded lookup is still open is
    counted when that lookup returns, as a decoded hit when it hits.
  * The flush and counter bench (`tb/unit/glc_flush_count_tb.sv`) fails on release 2.0's RTL and passes on the
    repaired RTL. It is an extra bench in the sign-off configuration, so the coverage and mutants checks run it
    in sign-off and CI.
* **Supply cut enclosure** (specification, Power grid). Each VSS M7 line used to end 4 nm past its top V7 cut,
  against V7.M7.EN.1's 11 nm, and the sign-off DRC passed that layout.
  * The floorplan stage now lengthens such a line past its via array (141 lines) and stops if any supply array is
    still short.
  * `make via-enclosure` measures every V1 to V8 cut of the final GDS and is part of `make signoff`.
* **Open: sign-off's DRC at short edges.** `signoff/pending` holds a `tool:` row for `drc`. Its deck reads some
  windows of the die only, and whether it measures enclosure at a line's short edge was not tried here;
  `make via-enclosure` stands in for it there. Sign-off notes that nothing fails under that row.
* **Stock class V1.M1.EN.1.** The via check lists 14,462 V1 cuts that the router set on a cell pin up to its
  edge, short of V1.M1.EN.1's 5 & 2 nm. The flow's stock gcd breaks the same rule (`make via-enclosure-stock`),
  and the product's DRC target for ASAP7 allows no class beyond a stock block's.
* **How r26 was run.** `make signoff-run SIGNOFF_ARGS=--record` and `make release-checks` ran at 55f59a0 (no
  stage reran), and `make via-enclosure` at 3b848b9. `lock` was not applicable in the clone, which has no lock
  folder beside it; `signoff lock` passes in the project's checkout.
* **Views and manifest.** The views in `views/` and `base/v2_2.manifest` are written from r26's build. The
  metal-only stage holds its base to that manifest. Only the abstract's VSS M7 line ends moved (145.880 to
  145.887 um).
* **CI** passed on clean clones of 0431c86 (1,617 s) and fe114cb (2,005 s) with an empty `HOME`.
* **On fe114cb** (the run record added), in the same clone with the lock folder beside it:
  * `signoff run signoff/glc.toml --release` ended `SIGNOFF PASS glc: 30 passed` (1,595 s), `lock` included;
  * `make base-check` passed against `base/v2_2.manifest` (51 inputs, 2 settings, 2 tools, 3 results).
* **Not run on this base:** the metal-only stage.

Metal-only changes of earlier bases are kept in the tree. Nothing in the build or CI reads them:

* **`tests/cases/eco_trial`**: the trial change on release 2.0's base.
  * It runs at 4ded965 (`v2.0`): copy the folder in, and copy its `glc_eco.toml` to `signoff/glc_eco.toml`.
  * At dd3bc25, on a rebuild of that base equal to `base/v2_0.manifest`:
    * `make eco-metal` and `make eco-metal-checks` passed;
    * its sign-off passed 29 checks and failed only `record`, so it is not signed off.
* **`tests/cases/eco_swap`**: a swap of one NAND2's inputs, the metal-only stage's first development case. The
  design review (E15) records that it was run at 2c5b31b on run r14's layout.
* **Release 1.3's metal-only change**: at df9490d (`v1.3`; Release 1.3, below).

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
via stack region (104 in r26), which `make trunk-joins` allows and the requirements do not settle.

| target | specification | measured | run |
|---|---|---|---|
| power | release 2.0: at most 76.69 mW (10% below release 1.3's 85.21 mW), TT, workload, fixed macro figures | 68.97 mW (macros 55.97, standard cells 13.00) | r26 |
| core clock, setup | 943 ps at SS, uncertainty 28 ps, 5% OCV | +14.6 ps at SS, +156.0 ps at TT, +215.7 ps at FF | r26 |
| hold | at least +6 ps everywhere (margin for the top), uncertainty 8 ps | `func`: +33.7 ps at SS, +20.7 ps at TT, +8.1 ps at FF | r26 |
| shift mode | 10 ns, both clocks from the tester | setup +696.6 ps at SS; hold +25.1 ps at SS, +20.7 ps at TT, +8.1 ps at FF | r26 |
| core skew | 80 ps, macros included | 63.4 ps over 9,567 registers and macros (own script, extracted) | r26 |
| clock insertion | about 250 ps at SS (the plan of the designed tree) | 222.7 to 286.1 ps at SS (own script), mean 249.4 ps at the port registers (sign-off), 218 trunk nets | r26 |
| macro clock | 0 to 30 ps early against the flops that feed it; at most one delay cell per macro input | all 13 macros 4.8 to 16.9 ps early; 0 inputs behind more than one hold cell | r26 |
| hit latency | 6 cycles at most | 6 | bench, r26 |
| hit throughput | 1000 triangles per 1000 cycles | 1000 | bench, r26 |
| decode time | 8 cycles (two lanes) | 8 | bench, r26 |
| `DECODE_CYCLES` held by `counter_enable` | release 1.3's function | bench `decode_hold` passes | bench, r26 |
| joined flush, hit counters | interface, Enables and flush and Registers | flush and counter bench: all four runs pass (fail on release 2.0's RTL) | 4306ee7, r24 to r26 |
| outline | 2:1 at 52% starting utilization, the tile of release 1.3 | die 292.864 x 146.432 um, core 41,911 um2, 52.21% at floorplan, 54.04% routed; abstract's pins, size and pin order equal release 1.3's | r26 |
| spare cells | 54 modules (release 1.3's), every register and macro pin group within about 20 um | 54 modules, 648 cells (1.31%); registers at most 15.35 um from a spare flop, macro pin groups at most 16.80 um from a module; none in use | r26 |
| SLVT share | 25% of instances at most | 0% (LVT and RVT only) | r26 |
| static IR drop | 3% per rail | VDD 0.78%, VSS 0.73% | r26 |
| slew and clock slew | Liberty and sign-off limits | electrical passed (worst data slew 314.7 ps at SS, limit 320); worst clock slew 49.3 ps | r26 |
| routing, DRC, LVS | clean, no DRC class beyond a stock block's | 0 router violations, DRC nothing beyond the 53,073 stock markers, on the 90 of 450 windows that the deck runs; LVS clean | r26 |
| via enclosure | the design rule manual's enclosure of each V1 to V8 cut on two opposite sides | 0 cuts short on every rule but the stock class V1.M1.EN.1 (14,462 of 2,828,658 V1 cuts; the stock gcd: 105 of 7,354) | r26 |
| rule check | zero trunk, padding and reserved-track faults | trunk shapes off M6/M7 0, padding 0, reserved tracks 0, abstract 0; trunk joins 104, all allowed, every trunk net connected | r26 |
| scan shift, four-state reset | every chain shifts; no control output unknown | 17 chains pass without delays and with SDF; reset passes on RTL and the final netlist | r26 |
| views | spine crosses, models agree | spine check passes on the r26 abstract; model comparison at SS and FF run (40 rows) | r26 |

The r26 figures come from its `make signoff-run SIGNOFF_ARGS=--record` on 55f59a0 (runs/signoff.csv) and the
project's scripts on its final database (runs/r26_via_enclosure.rst). Release 2.0's figures are in doc/release_2.0.rst and
Release 1.3's figures are in doc/release_1.3.rst. The
timing and power figures rest on the typical-only views of the fakeram macros and are estimates; the power saved
by the macro gates rests on those views charging the clock pin on every edge, which a real macro that gates its own
clock by its chip enable would partly do itself.

`LANES` is 2.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL of the product, one module per file, top `glc` |
| `base/` | the manifest of the current base layers (`base/v2_2.manifest`, written by `make base-manifest` from run r26's build), which a metal-only change finds its base equal to; run r25's (`base/v2_1.manifest`, read by the stage at 43a2a80) and release 2.0's (`base/v2_0.manifest`, read by the stage at 4ded965) |
| `eco/` | released metal-only changes, a folder each with its change file and its patches of `rtl/` and `tb/` (none on the current base), and the record of the spares they took (`eco/spares_used.txt`, empty) |
| `sram/`, `sim/` | simulation models of the fakeram macros (writes overwrite) and of the clock-gate cell |
| `tb/` | self-checking top-level testbench, twelve runs (the `decode_edge` run includes the `decode_hold` test) |
| `model/` | Python reference model and the Murphi protocol models |
| `constraints/` | SDC for the modes `func` and `shift` and for the flow |
| `flow/` | OpenROAD-flow-scripts configuration, floorplan, rules, pins, power grid and scan scripts, pin-order file |
| `signoff/` | sign-off configurations (the release `glc.toml`, its design tables, metal-only changes and the power estimate), the locked limits and the pending list |
| `views/` | the hand-off views that integration reads first (abstract, Liberty, pin order, rule-check report), and release 1.3's abstract in `views/reference` for `make abstract-compare` |
| `scripts/` | own checks: floorplan targets, four-state reset and scan shift simulations, skew, SLVT share, outline, rule check, via enclosure |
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
| `make place`, `make cts`, `make grt`, `make trunk`, `make trunk_confirm`, `make port_hold`, `make route`, `make eco`, `make ends`, `make final` | the flow into `build/flow`, stage by stage, to the final database and GDS (`trunk_confirm` reads the trunk stage's route with the trunk-joins check and the rule check, routes each net that either names again alone, and stops if one still fails; `route` stops on a trunk net that trunk-joins fails after the detailed route; `eco` is the scripted repair of the routed database: it extracts, times and lists threshold swaps, and writes no database; `ends` makes those swaps on the route stage's own database and names each port's net after its port and every net apart from any instance, no new route) |
| `make views` | the hand-off views in `build/views` from the final database (GDS, LEF abstract, Liberty at SS, FF and TT, netlist, SPEF per corner, SDC per mode, pin order, rule-check report); `make views-build GLC_VIEW_DB=...` makes them from another routed database |
| `make views-commit` | copies the views that integration reads first (LEF, Liberty, pin order, rule-check report) from `build/views` into `views/` |
| `make spine-check`, `make model-check` | the spine laid and routed across two instances of the abstract, and the timing model's port figures against the block's own timing at SS and FF |
| `make signoff` | the release from a clean checkout: the base layers from `rtl/` to GDS, `make views`, `signoff run signoff/glc.toml` in full (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) and the project's scripts on the base's layout: skew, SLVT share, outline, rule check, trunk joins, spares (with the record of used spares), scan shift, four-state reset, spine check, model comparison, the abstract against release 1.3's, via enclosure, and the layout, trunk and spare pictures |
| `make spares`, `make spare-picture` | the spare modules of a database (`GLC_SPARE_DB`, default the final one): kinds, ties, dont_touch, distances to registers and macro pin groups; and their picture |
| `make eco-metal ECO=DIR` | a metal-only change on the base's final database, written as the flow variant `eco_NAME`. DIR holds `change.eco`, `rtl.patch` (a patch of `rtl/`), and optionally `tb.patch` (a patch of `tb/`) and `timing.txt`. The patches are applied to a copy in `build/eco/NAME`, never to `rtl/` or `tb/`. The stage first holds the base to `base/v2_2.manifest`, stops at once when that file is missing, and stops on its own timing (setup under 0 at SS, hold under +6 ps anywhere). `make eco-metal-checks ECO=DIR` runs the scan shift, the four-state reset and the spare check on it. Sign off with `signoff run signoff/glc_eco.toml -D eco=NAME`, which judges the layout against the patched copy |
| `make base-check`, `make base-manifest` | the base's stage inputs, settings, tools and final database, netlist and GDS against `base/v2_2.manifest`; and that manifest written from the release run's build, on a checkout whose inputs equal its commit |
| `make abstract-compare`, `make abstract-reference` | the built abstract's pins, size and pin order against release 1.3's (`views/reference/glc_v1_3.lef`, part of `make signoff`); and that copy written again from df9490d |
| `make term-mutants`, `make term-mutants-cases` | six mutants of the `DECODE_CYCLES` update term, each of which must fail the bench's `decode_hold` test; and a list whose mutant changes nothing, which must fail the check (both in `make ci`) |
| `make eco-change-cases`, `make eco-timing-cases`, `make ci-check-cases`, `make abstract-compare-cases` | the ECO apply step on its bad change files, the ECO stage's timing check on a slowed SPEF and a missing database, CI's placement check on three bad placements, two for its clock-pin test and one with a VDD followpin rail cut off the grid (in `make ci`), the abstract comparison on a moved pin; each must fail |
| `make picture` | the layout picture of the final GDS (`build/figures/routed.png`, drawn by klayout off screen without the VDD and VSS shapes, M8, M9 and vias, and cut to 64 colours), copied by hand into `runs/` for a recorded run; `PICTURE_GDS=...` draws another stream file |
| `make trunk-picture` | the core_clk trunk of the final database (`build/figures/trunk.png`) on the outline and macros, one colour per layer, with trunk routing below M6 drawn enlarged; `PICTURE_DB=...` reads another database |
| `make trunk-breakdown` | the rule check's trunk shapes off M6/M7 by layer and by distance from the nearest pin of their net (a report, `build/rule_check/trunk_breakdown.rpt`); `RULE_CHECK_DB=...` reads another database |
| `make trunk-joins` | groups of a trunk net's M1 to M5 shapes that join two of its pins (`build/rule_check/trunk_joins.rpt`), allowed only where the pins chain under 0.3 um, and whether one group of each trunk net's metal shapes touches all its pins; part of `make signoff` after release 1.1 |
| `make via-enclosure` | every V1 to V8 cut of the final GDS (`VIA_ENCLOSURE_GDS=...` reads another) against the design rule manual's enclosure on two opposite sides, line ends included (`build/via_enclosure/via_enclosure.rpt`); part of `make signoff`, in place of the sign-off deck at short edges; V1.M1.EN.1 is counted as a stock class and doesn't fail it |
| `make via-enclosure-stock` | the flow's own asap7 gcd built with its stock settings in `build/stock_gcd`, and the via enclosure check on its GDS: fails unless it breaks each stock class of `make via-enclosure` and no other rule |
| `make bench`, `make mutants` | the sign-off function checks alone |
| `make model` | the Murphi protocol models (17 minutes on a loaded machine, outside ci) |
| `make vt-swap-check` | the threshold-swap rule of `make eco` on the kit's LEFs: every RVT cell has an LVT twin of the same size and pin shapes, and two cells of another size or other pins are refused (the check's own bad inputs) |
| `make figures-cases`, `make rule-check-cases`, `make trunk-joins-cases`, `make scan-check-cases`, `make reset-x-cases`, `make spine-check-cases`, `make model-check-cases`, `make picture-cases`, `make via-enclosure-cases` | each project check run on its bad copies, which must fail (the via enclosure cases also hold one enclosed layout, which must pass) |

Every flow target runs with `NUM_CORES=10` unless told otherwise. That is the release's thread count, with which runs r12
to r19 were built (r8 and r10 used 12). A stage reruns when the content of its inputs or the command-line settings
change, and the thread count is one of them, since it can move the results. The base check holds it too. CI sets
a count of its own, since it builds no base to compare. `build/` may be a link to a cache folder.

## Release 1.3

Release 1.3 is rebuilt from its own commit, where its RTL copy, its metal-only change and release 1.2's manifest
remain: `git checkout v1.3` (df9490d) and `make signoff NUM_CORES=10`.
