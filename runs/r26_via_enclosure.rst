Run r26: supply lines enclose their last V7 cut
===============================================

Run r26 builds the current RTL (``rtl/`` of 5ac5959, as runs r24 and r25) once more from an empty folder. The floorplan stage now lengthens
a supply line past a via array at its end, and the release checks measure the enclosure of every via cut.

The fault
---------

Run r25's GDS broke V7.M7.EN.1 of the ASAP7 design rule manual (section 3.17: a V7 cut enclosed by M7 by 11 nm on
two opposite sides). Every VSS M7 line ended 4 nm past the top cut of its last V7 array, at y = 145.860 um; the
first is at (3.216, 145.860). The sign-off DRC passed that GDS. It reads 90 of the die's 450 windows. Whether its
deck measures enclosure at so short an edge was not tried here.

The cause is in the power grid, not the router:

* pdngen ends a supply line at its last via;
* its generated M7 to M8 arrays have no M7 enclosure of their own (the technology LEF's ``M8_M7`` rule gives M7
  0.0 0.0), so the array fills the line's whole width;
* the top VSS M8 stripe (144.280 to 145.880 um) reaches past the core's top edge (145.260 um), so each VSS M7 line
  ends inside it, at 145.880 um, 4 nm past its top cut.

The VDD lines end at their last V6 cut, whose own pad encloses it by 11 nm, so they were clean.

The mend (b387100 to 0431c86)
-----------------------------

* **Floorplan stage.** ``flow/scripts/pdn_post.tcl`` measures every supply via array against its own pads and
  the net's lines. It holds each rule's larger figure on both sides of a pair. Where neither pair holds, it
  lengthens the covering line past the array by the rule's value. It then reads the grid again from the database
  and stops if any array is still short.
* **Own check.** ``scripts/via_enclosure.py`` (``make via-enclosure``, in ``make signoff``) measures every V1 to V8
  cut of the GDS against the manual's rules as written (A on one side of a pair, B on the other). It stands in for
  the sign-off deck at short edges, and ``signoff/pending`` holds a ``tool:`` row for ``drc``.

The stage's log in r26 (``2_4_floorplan_pdn.log``)::

    pdn: VSS M7 line lengthened at the V7 array at (289.936, 145.080)
    pdn: 90709 supply vias measured for cut enclosure, 141 lines lengthened, 0 still short
    pdn: 50522 supply shapes on M6 and M7, 0 too close to a reserved track

The abstract's 141 VSS M7 lines now end at 145.887 um in place of 145.880. Nothing else in the views changed: the
Liberty views and the pin order are equal to r25's.

Checks seen failing
-------------------

* **On the floorplan's DEF** with the grid as pdngen leaves it, the via check gave 141 V7.M7.EN.1 cuts at y =
  145.860 um, the first at (3.216, 145.860). With the lengthened lines it gave none.
* **A copy of the floorplan stage** without the lengthening stops with ``141 still short`` and ``supply via cuts
  without their enclosure``. An earlier form of the second measure reused the first one's index, and that copy
  passed it. Both measures now read the database.
* **Earlier release runs.** Those started at b387100, 5395d67 and 585bc6a were stopped by hand during synthesis,
  as the mend changed under them. The one at a403c49 stopped at the floorplan: the flow sources ``POST_PDN_TCL``
  inside a procedure, where the stage's ``dbu`` was unset. 0431c86 sets it in the stage. CI's try on 8c46980,
  which holds a403c49's stage, stopped there too.
* **``make via-enclosure-cases``** passes: a line end and a stripe end fail with their rule and place, the enclosed
  shapes pass, the line end passes with its rule listed as stock, and a layer without cuts and a missing file fail
  as unreadable.

V1.M1.EN.1, a stock class
-------------------------

On r26's final GDS, the first form of the check failed 14,462 of 2,828,658 V1 cuts on V1.M1.EN.1 (5 nm on one
side, 2 on the other). The first is at (1.341, 17.505). The detailed router sets VIA12 on a cell's M1 pin up to the
pin's edge: that cut lies 1 nm past the BUFx2 pin, and only the via's own pad, 2 nm past the cut, encloses it
there.

The flow's own asap7 gcd, built with its stock settings, breaks the same rule (105 of 7,354 V1 cuts) and no other
(``make via-enclosure-stock``). The product's DRC target for ASAP7 is no class of error beyond a stock block's, so
``make via-enclosure`` now lists V1.M1.EN.1 as a stock class: it counts those cuts and lists them, and doesn't fail
on them. ``make via-enclosure-stock`` fails when a listed rule isn't broken by the stock block, or when another
rule is. It was seen failing both ways (V2.M2.EN.1 listed; V1.M1.EN.1 left out).

How it was built
----------------

The run used a clean clone (``/var/cache/glc-r26``) of 0431c86 at 10 threads:

* **Flow.** ``make signoff SIGNOFF_ARGS=--record`` built synthesis to the views from an empty folder. Stage
  times: synth 186 s, floorplan 120 s, global_place 335 s, place 129 s, cts 407 s, grt 617 s, trunk 5,239 s,
  trunk_confirm 472 s, port_hold 125 s, route 5,090 s, eco 182 s, ends 4 s, final 354 s.
* **First sign-off, stopped.** Its sign-off had begun when it was stopped, since the committed abstract was
  r25's.
* **Views and manifest.** ``make views-commit`` and ``make base-manifest`` wrote the views and
  ``base/v2_2.manifest``, committed as 55f59a0.
* **Second pass.** At 55f59a0, in the same clone, ``make signoff-run SIGNOFF_ARGS=--record`` and ``make -k
  release-checks`` ran side by side (no stage reran). While they ran, the clone moved to 3b848b9. That commit
  changes only the via check, ``scripts/checks.mk`` and the specification, none of which sign-off reads.
  ``make via-enclosure`` then ran at 3b848b9.

The trunk confirm stage repaired ``clock_tap_3_group_18_net`` in one pass, as in r25. The route stage's
trunk-joins read gave 104 joins, 0 not allowed. The shared-hold step left 0 inputs over.

Sign-off and figures
--------------------

The sign-off ended ``SIGNOFF PASS glc: 28 passed; not applicable: lock, frozen, antenna, levels, faults,
record``. ``lock`` is not applicable there because the clone has no lock folder beside it. ``signoff lock`` passes
in the project's checkout. The DRC note reads: ``nothing fails under the pending row glc:drc``, as the ``tool:`` row
expects. ``runs/signoff.csv`` came out equal to r25's.

=====================  ================================  ================================
figure                 r26 (0431c86, views of 55f59a0)   r25 (54a8f79)
=====================  ================================  ================================
power                  68.97 mW                          68.97 mW
setup ``func``         SS +14.6 ps                       SS +14.6 ps
hold ``func``          FF +8.1 ps                        FF +8.1 ps
core skew              63.4 ps (own script)              63.4 ps
macro lead             4.8 to 16.9 ps                    4.8 to 16.9 ps
utilization            52.21% floorplan, 54.04% final    52.21% floorplan, 54.04% final
wire (sign-off)        569,068 um                        569,068 um
DRC (sign-off)         0 beyond 53,073 stock markers     0 beyond 53,073 stock markers
via enclosure          0 on every rule but the stock     not measured (141 V7.M7.EN.1
                       class V1.M1.EN.1 (14,462)         cuts at the floorplan)
=====================  ================================  ================================

DRC with ``--seed 37`` (``signoff run signoff/glc.toml --only drc --seed 37``) on r26's GDS passed: 52,436
markers in 17 stock rules, nothing else.

In the second pass, ``make via-enclosure`` (at 55f59a0, without the stock class) failed on V1.M1.EN.1 alone, as
above. The project's other scripts passed:

* skew, SLVT share (0%) and outline;
* the pictures;
* the rule check and trunk-joins;
* spares;
* scan shift (17 chains);
* four-state reset on RTL and netlist;
* the spine check, the model comparison and the abstract comparison.

``make via-enclosure`` at 3b848b9 passed with 14,462 cuts of the stock class V1.M1.EN.1 and none short on any other
rule (860 s); its report is ``runs/r26_via_enclosure.txt``.

CI (``.ci/run``, empty ``HOME``, clean clone of 0431c86) passed in 1,617 s.

On fe114cb, which adds this record, in the same clone with the lock folder beside it:

* ``signoff run signoff/glc.toml --release`` ended ``SIGNOFF PASS glc: 30 passed`` (1,595 s), ``lock``
  included, with the same DRC note on the ``tool:`` row;
* ``make base-check`` passed against ``base/v2_2.manifest`` (51 inputs, 2 settings, 2 tools and 3 results equal).

CI passed on a clean clone of fe114cb as well (2,005 s).

What was not run
----------------

* **The rest of the die.** The DRC deck's other windows: the seed-37 draw is a second set of 90.
* **The metal-only stage on this base.** It holds its base to ``base/v2_2.manifest``. No change exists for it,
  and its bad-input cases were not rerun.
