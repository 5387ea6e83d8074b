Release 2.0
===========

Release 2.0 of Coppersmith-GLC is commit 4ded965, tagged ``v2.0``. It is a full-layer revision for power:
new base layers built from ``rtl/``, which holds release 1.3's change, in the same tile (outline, pins, pin
order), at the same speed (943 ps at SS), with the clocks of the four encoded banks and the two tag RAMs gated by
their chip enables. Sign-off's ``power_mw`` is **68.87 mW**, 19.2% below release 1.3's 85.21 mW (goal
at most 76.69 mW).

Where the power went
--------------------

``make power-breakdown`` reads a sign-off folder's power check again: the same workload (``test=workload``,
5,208.661 ns), the typical corner, the locked macro figures and the extracted parasitics. On release 1.3 (run r19)
it gives ``power_mw`` to 0.000% (``runs/r19_power_breakdown.txt``); on this release's run r23
(``runs/r23_power_breakdown.txt``) likewise.

====================================================  ============  ============
class (mW)                                            1.3 (r19)     2.0 (r23)
====================================================  ============  ============
clock network, buffers and their nets                 4.600         4.630
clock network, clock gates and their nets             0.763         0.793
register clock pins                                   3.593         3.592
register internal and data                            1.216         1.223
combinational logic                                   2.684         2.644
standard-cell leakage                                 0.036         0.036
**standard cells**                                    **12.891**    **12.917**
macros, locked figures                                33.000        33.000
macros, Liberty clock pin                             37.084        20.755
macros, other pins                                    0.562         0.521
macros, leakage                                       1.676         1.676
**macros**                                            **72.322**    **55.951**
**total** (``power_mw``)                              **85.213**    **68.869**
====================================================  ============  ============

On release 1.3, 72.32 mW of the 85.21 mW was in the macros. 33.00 mW of that is the fixed figure of the
specification's power budget; 37.08 mW is the fakeram views' clock pin energy, 1.345 pJ on every clock edge
whether the chip enable is high or not, 27.37 mW of it on cycles with the chip enable low. The standard cells took
12.89 mW, of which leakage is 0.04 mW: threshold swaps have nothing to recover. 7,300 of the 9,500 core registers
were already behind the RTL's 98 clock gates (922 clones in the tree); the largest free group that loads while its
value holds (``lookup.age``) took 0.61 mW, and the top 20 such groups about 1.5 mW in all.

The fix
-------

The six macros whose chip enable is low on most cycles are the four encoded banks (enabled on 3.3% of the
workload's cycles) and the two tag RAMs (7%). Each is now clocked through its own ``glc_clock_gate``, enabled by
the macro's own chip enable, with ``scan_en`` on the test enable (specification, Scan and clock gating; Power).
The vertex banks and the index table stay ungated: they are enabled on 36 to 73% of cycles, and a vertex bank's
chip enable depends on index-table data in the same cycle.

In the tree (specification, Clock tree) each gate is the leaf driver of its macro, in place of the macro's group
and leaf buffers, on a gate tap of its half fed from the spine, with LVT gate sizes trimmed to the macro's lead.
The macro-input hold stage counts a gate as the end of a cone, since its enable has a hold check of its own. The
die is held at release 1.3's 292.864 x 146.432 um (``GLC_TILE_HEIGHT``), since the gates' 28 um2 had grown it by
one grid step.

====================================  ==========================================  ==========================
step                                  tree-stage estimate, corrected (mW)         sign-off (mW)
====================================  ==========================================  ==========================
release 1.3 (r19)                     85.21 (84.56 + 0.65, the calibration)       85.21
macro gates (development run r20)     68.96                                       68.89
hold fixes (release run r23)          not estimated                               68.87
====================================  ==========================================  ==========================

The calibration (design review P4) is ``make power-estimate`` on r19's own tree database: 84.56 mW against
sign-off's 85.21 mW, so each tree-stage estimate is corrected by +0.65 mW (``runs/r19_power_calibration.txt``).
The macros' Liberty clock pin power went from 37.08 to 20.76 mW. The standard cells did not get cheaper
(12.89 to 12.92 mW): the release's saving is all in the macros' clock pins. It rests on the fakeram views charging
the clock pin on every edge; a real macro that gates its own clock by its chip enable would save part of it
already, and integration should read the figure with that in mind.

One attempt reached the target, so the rule for a missed target (design review P2) was not needed, and the
goal in ``signoff/glc.toml`` stays at 76.69 mW.

Hold at FF
~~~~~~~~~~

Development run r20, the first full build with the gates, signed off hold at FF at +0.6 ps, under the
specification's +6 ps: fill data into encoded bank 0's write data, with no hold cell in the path. The global-route
repair had held that input at 15 ps or more, its margin, and the extraction read 14.4 ps less: the gated bank
hangs on the west gate tap net (56 fF, 46.4 ps at FF), a wire-heavy stage. Two changes followed
(specification, Repairs before and after routing; design review G3):

* **Gated macros' hold uncertainty, flow only.** The flow's own SDC mode gives the clock pins of the six gated
  macros 16 ps of hold uncertainty (the clock's 8 ps plus 8), so the repairs after the tree and after global
  routing hold their inputs 8 ps further out. Sign-off's modes never read it, and the ECO stage takes it off
  again, since the extraction is what sign-off reads. A hold margin of 22 ps for the whole block was tried first
  and dropped: it put 8,528 hold buffers in at the tree stage, against 1,945.
* **ECO-stage threshold swaps** (``flow/scripts/hold_swap.tcl``). On the extraction, each FF hold path under 8 ps
  whose cells can give up delay without setup at SS going under 10 ps gets its LVT cells swapped for their RVT
  twins, which have the same layout. In development run r21 the gated inputs read +8.46 ps or more, and an
  ungated vertex bank's write data +4.25 ps; 13 LVT registers that feed macro write data straight were swapped,
  and FF hold read +8.2 ps with setup at SS unchanged (+10.1 ps).

The release run r23 first signed off hold at FF at +8.2 ps, but two other findings came with it (its run record):
the larger hold uncertainty had left four gated-macro address inputs behind two hold cells, against the plan's one
delay cell per macro input, and one port path's single 196 um stage broke the slew limit. The route stage now
takes out hold cells that feed only such inputs and sizes or takes out the shared one, and splits port paths over
100 um at their first hold buffer (specification, Repairs before and after routing). Rebuilt from the route stage,
r23 signs off hold at FF at **+8.1 ps** in both modes (fill data into the index table's write data), with no macro
input behind more than one hold cell.

Figures against 1.3
-------------------

From the release run r23 (``runs/r23_release_2_0.rst``), sign-off on the extracted base layout, against
release 1.3 (run r19):

=====================  ================================  ================================
figure                 2.0 (r23)                         1.3 (r19)
=====================  ================================  ================================
power                  68.87 mW                          85.21 mW
setup ``func``         SS +11.7, TT +154.3, FF +218.8    SS +16.7, TT +152.4, FF +206.2
setup ``shift``        SS +610.0, TT +720.7, FF +786.0   SS +715.3, TT +791.7, FF +835.9
hold ``func``          SS +28.6, TT +22.3, FF +8.1       SS +33.4, TT +21.1, FF +8.6
hold ``shift``         SS +28.6, TT +22.3, FF +8.1       SS +25.4, TT +21.1, FF +8.6
core skew              61.4 ps                           66.3 ps
macro lead             5.0 to 15.7 ps                    5.7 to 24.9 ps
IR drop                VDD 0.75%, VSS 0.73%              VDD 2.38%, VSS 2.60%
utilization            52.07% floorplan, 53.94% routed   51.92% at floorplan, 54.18% routed
SLVT share             0%                                0%
wire                   569,242 um                            560,209 um
rule check             0 / 0 / 0 / 0                     0 / 0 / 0 / 0
trunk joins            111 allowed, 0 not allowed        113 allowed, 0 not allowed
spares                 54 modules                        54 modules
=====================  ================================  ================================

Every hold figure is at least +6 ps in both modes at every corner. Router 0 violations; DRC nothing beyond the
52,750 markers of the 15 rules that stock blocks break too, on the 90 of the die's 450 windows that sign-off's
deck runs; LVS clean (no device extraction for ASAP7: metal and vias traced to the cells' pins). Project checks
on the base's layout, all passed: figures (skew, macro lead, hold cells per macro input, SLVT share, outline),
layout, trunk and spare pictures, rule check, trunk joins, spares (54 modules; registers at most 16.72 um from a
spare flop, macro pin groups at most 16.59 um from a module), scan shift on the final netlist without delays
and with SDF (17 chains), four-state reset on RTL and netlist, spine check on the abstract, model check at SS
and FF, and the abstract against release 1.3's (833 pins, size and pin order equal).

How it was built
----------------

Run r23 (``runs/r23_release_2_0.rst``) is a clean clone at the Makefile's defaults (10 threads), built by
``make signoff SIGNOFF_ARGS=--record`` in three passes in the same clone:

#. f13656d, from synthesis: sign-off failed ``electrical`` (348 ps of slew at one port hold buffer's input,
   limit 320), and the project's ``figures`` check found four macro inputs behind two hold cells.
#. 7c3a4ac, with the route stage mended: the stages up to the port-hold stage read their inputs unchanged and the
   route stage and all after it ran again. Sign-off failed only ``rebuilt``, since the committed views were
   development run r22's.
#. 59cac30, with the views of the second pass committed and ``signoff/pending`` emptied: no stage ran again, and
   sign-off ended ``SIGNOFF PASS glc: 29 passed`` with every project check passing.

The release commit adds only documents, the record ``runs/signoff.csv`` and ``base/v2_0.manifest`` to 59cac30;
``signoff run signoff/glc.toml --release`` ran on it in the same clone and ended ``SIGNOFF PASS glc: 30 passed``;
``make base-check`` there passed (49 inputs, 2 settings, 2 tools and 3 results equal ``base/v2_0.manifest``), and
``make signoff SIGNOFF_ARGS=--record`` there passed too (no stage reran; ``SIGNOFF PASS glc: 29 passed``, every
project check passed, ``runs/signoff.csv`` unchanged). The stages before the route stage were
therefore built once, at f13656d, whose inputs to them equal the release's; the release is not one uninterrupted
build from an empty folder. CI (``.ci/run`` with an empty ``HOME``) passed on 59cac30 and on the release commit.

Base layers and the metal-only stage
------------------------------------

* **Base from ``rtl/``.** The flow builds the base from ``rtl/`` directly. ``base/rtl``, ``eco/decode_hold`` and
  ``base/v1_2.manifest`` belong to release 1.3 and stay at its commit df9490d; ``make signoff NUM_CORES=10`` at that
  commit rebuilds release 1.3 (README).
* **Metal-only changes as patches (design review P3).** Release 1.3 edited ``rtl/`` and ``tb/`` for its metal-only
  change and kept a copy of the old RTL in ``base/rtl`` as the base's source. That pattern is not carried over: a
  change's RTL and test edits are patches in ``eco/NAME`` (``rtl.patch``, ``tb.patch``) that make applies to a
  copy in ``build/eco/NAME``, its sign-off (``signoff/glc_eco.toml -D eco=NAME``) judges the layout against that
  copy, and ``rtl/`` and ``tb/`` stay as the base was built from them, so the base manifest, which hashes them,
  stays valid.
* **Re-based.** ``base/v2_0.manifest`` is written from the release run's build (``make base-manifest``), and the
  record of used spares (``eco/spares_used.txt``) starts empty.
* **Trial.** At the release, the trial change (``tests/cases/eco_trial``) had not run through the metal-only
  stage on this base. It ran later, at dd3bc25, on a rebuild of this base that ``make base-check`` found equal to
  ``base/v2_0.manifest``: ``make eco-metal`` and ``make eco-metal-checks`` passed, and its sign-off passed 29
  checks and failed only ``record``, so it is not signed off (``tests/cases/eco_trial/README.rst``, which says
  how it runs from a checkout of this release). At the release, ``map.py`` on run r23's final database stopped with ``map: no net in the database carries packet_register[6:3]
  != 0``: the read decode that the change's module L takes is not one net of the new base within three gates of
  ``ring_in_data[35]`` (nor within eight, tried once; a probe ten gates deep found no OR or NOR of any two to four
  of those bits), so no change file was written. The stage's own bad-input
  cases and the base check were not run on the new base either.

Other changes
-------------

* ``make signoff`` with no settings is the release: every flow target's thread count defaults to 10, the
  release's, and the README gives that one number. A clean checkout's ``make signoff`` no longer stops at a base
  check, since the release builds a new base; the ECO stage's base check reads ``base/v2_0.manifest``.
* The views were committed from a development build of the release inputs at 10 threads before the release
  commit (design review P1), and the release run rebuilt them equal (``rebuilt``).
* ``make abstract-compare`` holds the built abstract to release 1.3's (``views/reference/glc_v1_3.lef``).
* The spare script places at least 54 modules (``GLC_SPARE_MODULES``); where the coverage rules give fewer, each
  further module goes to the register farthest from every module.
* ``make power-estimate`` and ``make power-breakdown`` (README, Commands).

Design review rows
------------------

P1 to P6 (the release plan) and G1 to G5 (the macro gates) are in ``doc/design_review.rst`` with their
resolution and the run that covers each. G3 and P1 were updated with what run r23 found.

What is open
------------

* Run r23 is not one uninterrupted build from an empty folder (How it was built).
* The trial change through the metal-only stage on the new base (above): at the release the mapping script
  needed another cone for the read decode on this base; later it ran, and is still short of a ``--record`` run.
* The route stage's shared-hold-cell step was written for, and has run on, this block's four cases only; the
  macro-input hold stage after global routing still leaves inputs whose hold cells other ends share, and relies on
  the route stage for them.
* The power figures, the saving included, rest on the typical-only fakeram views and are estimates.
* Sign-off's DRC deck runs on 90 of the die's 450 windows; the other windows were not checked.
* ``flow/scripts/macro_hold_shared.tcl`` repeats 11 lines of ``macro_hold.tcl`` (the set of registers, macros and
  clock gates that end a cone). Folding them into one procedure edits a base-stage input, which the base manifest
  hashes, so it waits for the next full-layer revision.
