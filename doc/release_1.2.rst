Release 1.2
===========

Release 1.2 of Coppersmith-GLC is commit b829706, tagged ``v1.2``. It is the design of release 1.1 (``v1.1``,
a186e48, ``doc/release_1.1.rst``) with spare cells in the base layers, so that a logic fix after tape-out can be
made in metal and vias only, a scripted stage for such fixes, and hold margin for the top at every port. The RTL is
unchanged (e52d668), and so are the outline, the pin shapes and the pin order.

What changed from 1.1, and why
------------------------------

The GPU carries 96 copies of ``glc``, so a fix that needed new base layers would need them for the whole GPU.

* **Spare cells** (specification, Spare cells; 96ae2da, 640f3d6). 54 modules, each a scan flop, a NAND2, a NOR2,
  two inverters, a buffer, an AOI21, an OAI21, an AO22 (a 2:1 multiplexer with an inverter), an XOR2, an ``HB4``
  delay cell and a tie cell, 648 cells in all, are placed after global placement: one on each point of a grid of at
  most 25 x 20 um over the registers, more where macro pin groups are left, and four more among the ring node's
  registers. Inputs are tied, outputs open, every spare and tie net dont_touch, and the spare flops' clocks are
  tied, so the clock tree and the trunk are unchanged. Spare flops are on no chain; a fix that takes one stitches
  it into a chain of its domain. ``make spares`` reports and checks them, and ``make spare-picture`` draws them
  (``runs/r16_spares.png``).
* **Metal-only ECO stage** (specification, Metal-only changes; 2c5b31b). ``make eco-metal ECO=DIR`` synthesises the
  patched RTL, applies a change file to a copy of the base's final database, reroutes only the touched nets
  through the flow's own route step and writes the change as a flow variant with its GDS. The result is compared
  with the base (cells, fill, trunk and supply wiring) and held to the rule check and the trunk joins.
  ``signoff/glc_eco.toml`` signs a change off with the same locked limits and a ``[frozen]`` table. The trial is
  below; it is not part of this release.
* **Hold at the ports** (specification, Repairs before and after routing; 96ae2da, 640f3d6). In release 1.1 the
  path from ``scan_in[14]`` to its chain head had +1.7 ps of hold at SS: the repair before the trunk stage read
  its 186 um net slower than the route made it. A port hold stage after the trunk stage now routes the placement
  globally afresh and names a delay buffer for each 10 ps short of 40 ps on every port path end more than 50 um
  from its port, and the route stage inserts them with every placed cell locked, so the trunk's wiring stays.
  Run r16 placed 55 buffers at 33 path ends, and the worst hold in ``shift`` at SS rose to +25.4 ps.
* **Smaller fixes.** The trunk stage's rule check reads no abstract, neither the committed ``views/glc.lef`` nor
  one of its own (b784bd2). Nets that bear an instance's name are renamed on the routed database, since a netlist
  cannot hold both (da0d1ef). ``make signoff`` runs ``spares`` and ``spare-picture``, and keeps the exit status
  in the run's record.
* **Design review** rows E1 to E20 (``doc/design_review.rst``) read the spare plan, the port hold stage and the ECO
  stage before the first full run with spares. The fixes taken and the rows left open are listed there.

How it was built
----------------

Run r16 (``runs/r16_release_1_2.rst``): a clean clone of 96ae2da, carried forward to b829706 in the same clone,
with every stage built by ``make signoff NUM_CORES=10`` and rerun only when its inputs' contents changed. Five
stops on faults that the spares brought were fixed on the way (the record lists them). The last ``make signoff``
(``SIGNOFF_ARGS=--record``) at 7c1af7c found every stage current, built the views, ran sign-off and every project
script, and ended with exit status 0. The release run is ``signoff run signoff/glc.toml --release``
at b829706. This is not one uninterrupted ``make signoff`` from a clean checkout.

Verdict
-------

**SIGNOFF PASS**: the release run ended ``SIGNOFF PASS glc: 30 passed; not applicable: frozen, antenna, levels,
faults`` with the release bars in force (the report's ``release`` true), ``record`` included. The run with
``--record`` at 7c1af7c ended ``SIGNOFF PASS glc: 29 passed`` (``record`` not compared while it was written). The
project's scripts in that ``make signoff`` passed: rule check, trunk joins, spares, SLVT share, skew, outline,
pictures, scan shift (17 chains, without delays and with SDF at FF and SS), the four-state reset on the RTL and the
final netlist, the spine check and the model comparison. Its exit status was 0.

Spare plan in figures
---------------------

=========================  ===========================================================================
figure                     r16
=========================  ===========================================================================
modules, cells             54 modules, 648 cells, 1.32% of the 48,993 counted instances
register to spare flop     at most 15.19 um, mean 8.08 um, 95th percentile 12.87 um, 0 of 9,696 beyond 20
macro pin group to module  at most 16.55 um, 0 of 55 beyond 20
ring node                  modules 1, 2 and 50 to 53 among its 196 registers
SLVT                       none; every spare LVT but the RVT delay cell
utilization                51.92% at floorplan (unchanged), 54.18% routed (r14: 53.65%)
=========================  ===========================================================================

Figures of the release run
--------------------------

==============================  ===========================================================================
figure                          r16
==============================  ===========================================================================
setup ``func``                  SS +16.7 ps, TT +152.2 ps, FF +206.2 ps
setup ``shift``                 SS +715.3 ps, TT +791.7 ps, FF +835.9 ps
hold ``func``                   SS +33.4 ps, TT +21.1 ps, FF +8.6 ps
hold ``shift``                  SS +25.4 ps, TT +21.1 ps, FF +8.6 ps
core skew                       66.3 ps (limit 80), every macro 5.7 to 24.9 ps early
insertion at SS                 221.1 to 287.3 ps, mean 252.1 ps
clock slew, port skew           55.0 ps (limit 60), 27.8 ps
IR drop                         VDD 2.38%, VSS 2.60% (limit 3%)
SLVT share                      0%
routing, DRC, LVS               0 router violations, 560,069 um, 579,800 vias; DRC 0 beyond the 53,252 stock
                                markers; LVS clean
rule check                      trunk 0, padding 0, reserved tracks 0, abstract 0; trunk joins 113 allowed,
                                0 not allowed, 220 of 220 connected
power                           85.21 mW
scan, reset                     17 chains shift; the four-state reset passes on the final netlist
pins                            the abstract's pins, size and pin order equal release 1.1's
==============================  ===========================================================================

Against release 1.1 (r14): setup at SS +16.7 against +14.8 ps, hold in ``shift`` at SS +25.4 against +1.7 ps,
skew 66.3 against 61.7 ps, 526 um more wire.

ECO trial
---------

The trial (``tests/cases/eco_trial``) adds ring register 0x03, bit 32 of the triangle count, in 11 spares of
modules 1 and 52, one of them the spare flop, stitched into the ring chain. ``make eco-metal`` on r16's final
database rerouted 27 nets in 1,522 s (route 981 s, 0 violations) and moved no other net, no cell, no filler, no
trunk or supply shape. The rule check read 0 / 0 / 0 / 0, trunk joins passed, and the stage's timing did not move
(setup SS +16.7 ps, hold FF +8.6 ps). ``signoff run signoff/glc_eco_trial.toml`` ended ``SIGNOFF PASS
glc-eco-trial: 29 passed`` with ``frozen``, ``equiv``, ``rtl``, routing, DRC, LVS and timing passing, and
``make eco-metal-checks`` passed (scan with the ring chain at 195 flops, reset, spares in use). A first run of the
stage failed its wiring comparison on one refilled filler; the cause and fix are in ``runs/r16_release_1_2.rst``.
The trial is not released.

What is open
------------

* The release build is one clean clone carried forward through five restarts, not one uninterrupted ``make
  signoff`` from a clean checkout (``runs/r16_release_1_2.rst``).
* Read strictly, "M6 and M7 only" would count the 113 shared via stack regions of close trunk pins, which the
  specification allows and the requirements do not settle.
* A spare module serves single-bit control fixes; a select across a bus is not covered, and a core-domain fix
  needs about 150 ps of setup slack for x1 gates (specification, Spare cells). No core-domain trial was run.
* Design review rows left open: E4 (the chain checks still call a spare unused by its tied clock; ``make signoff``
  builds no ECO), E8, E9 (the ECO stage does not stop on its own timing), E11 (the trial's directed bench test is
  a patch run by hand, not in its sign-off), E12 (no hash of the base in a change file), E15 (no held route from
  DEF; the comparison fails on a moved trunk net instead), E17, E18.
* The port hold target of 40 ps rests on run r14's one case and r16's result; the global-route estimate's error at
  FF was not measured apart.
* Fakeram views are typical only, so timing is an estimate; flat top timing has not been run; the spine was
  checked across two instances.
* CI's placement check (``flow/scripts/ci_check.tcl``) at the tag fails on the spare flops' tied clocks; from
  1dda8df it allows exactly the unused spare flops' clock pins, and CI with an empty HOME passed on a clean clone of
  1dda8df. That exclusion has not been shown failing on a bad input.
* Repeated code: the guarded child-process runner appears in ``rule_check.py``, ``spare_check.py`` and
  ``eco_wiring_compare.py``.
