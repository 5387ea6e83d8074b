r12, r13 and r13b: the last build without the trunk stage, and the first two with it
===================================================================================

Run r12 (7b3f81c)
-----------------

A clean checkout of 7b3f81c in a clone of its own, ``make signoff NUM_CORES=10`` with the locked limits beside it
and no edit or pull in the clone, from 16:51 to 18:16 UTC (85 minutes). Stage times (s): synth 99, floorplan 72,
global place 181, place 65, cts 266, grt 345, route 1,843, eco 79, ends 2, final 213. The route ended with 0
violations, 560,953 um of wire and 592,268 vias, as r8 to r11.

``make signoff``'s own ``signoff run`` ended::

    SIGNOFF PASS glc: 30 passed; not applicable: frozen, antenna, levels, faults

and the command as a whole ended with status 2 for the rule check alone (``rule-check`` exit 1: trunk 638, padding
0, reserved tracks 0, abstract 0). Every other target passed: figures, pictures, scan shift on the final netlist,
four-state reset, spine check, model comparison. The release run, ``signoff run signoff/glc.toml --release --out
build/signoff/release`` on the same build with 7b3f81c checked out, ended the same with the release bars in force.

Every sign-off figure read equals r10's: setup ``func`` +13.1 / +145.8 / +199.8 ps at SS / TT / FF, ``shift``
+716.8 / +792.7 / +836.7 ps; hold ``func`` +33.6 / +22.1 / +5.6 ps, ``shift`` +6.1 / +11.3 / +5.6 ps; clock skew
61.3 ps, port skew 25.7 ps, clock slew 51.6 ps; IR drop 2.60% on the worse rail; power 85.311 mW; 48,301 placed
cells; DRC 0 beyond the 53,185 stock markers; skew script 61.3 ps; SLVT 0.00%; utilization 51.92% and 53.65%.
``make trunk-breakdown`` on its final database gives r10's table line for line (``runs/r10_trunk_breakdown.txt``).

Since r12 reproduces r10 to the figure, it is the clean-checkout sign-off of 7b3f81c; no release is tagged from it,
since its rule check reads 638.

Run r13 (4ebb1db, the trunk stage)
----------------------------------

A clean checkout of 4ebb1db, ``make signoff NUM_CORES=10``, no edit or pull in the clone, from 18:56 to 21:10 UTC
(2 h 14 min, beside trials and run r13b). Stage times (s): synth 96, floorplan 69, global place 228, place 54, cts
275, grt 363, trunk 2,412, route 1,847, eco 119, ends 3, final 231. The stages through ``grt`` are r12's.

- Trunk stage: six rounds of 108, 27, 63, 17, 4 and 1 nets, each clean, with the same violations at every pass as
  trial t2c (``runs/t2_trunk_trials.rst``). 4ebb1db has no repair round.
- Route: ``route_pre`` gave all 220 trunk nets their trunk route as FIXED wiring; the router ended with 0
  violations after seven passes (20,366, 2,247, 1,427, 71, 13, 13, 0), 559,542 um of wire (r12: 560,953) and
  577,568 vias (r12: 592,268); M6 48,484 um and M7 9,491 um. The repair stage found nothing to swap.
- ``make signoff``'s own ``signoff run`` ended ``SIGNOFF FAIL glc (not signed off): 29 passed; failed: rebuilt``.
  ``rebuilt`` failed because the committed views are r8's: the LEF and the rule-check report differ, and the
  Liberty models differ in about 2,000 entries each (the clock port's capacitance 13.37 against 13.63 fF at FF,
  clock to output about 2.4 ps apart), as the clock port's net and the trunk now route otherwise. Every other
  check passed.
- Rule check: trunk 3 (all of ``clock_root_net``: one M5 segment and two VIA56, more than 5 um from its pins,
  ``runs/r13_trunk_breakdown.txt``), padding 0, reserved tracks 0, abstract 0. The command ended with status 2 for
  ``signoff-run`` (``rebuilt``) and ``rule-check``; every other target passed.

.. list-table::
   :header-rows: 1

   * - worst slack (ps)
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``func``
     - +14.8
     - +148.9
     - +202.4
     - +33.8
     - +21.7
     - +8.6
   * - ``shift``
     - +716.7
     - +792.7
     - +836.6
     - +2.2
     - +8.4
     - +8.6

Clock: mean arrival 246.9 ps at SS (r12: 244.8), clock slew 51.2 ps, port skew 25.1 ps; the skew script reads the
register and macro clock pins from 217.9 to 279.6 ps, 61.7 ps of skew (r12: 61.3), every macro 2.0 to 24.9 ps ahead
of its feeders, no macro input behind more than one hold cell. IR drop 2.60% on the worse rail, power 85.30 mW,
48,301 placed cells, 7,561 um2 of cells (as r12). DRC 0 beyond the 52,725 stock markers, LVS clean. Pictures:
``r13_routed.png`` and ``r13_trunk.png`` (the three M5 shapes are the one white mark left of the core's middle).

Run r13b (cc2720d on r13's trunk rounds; not a clean checkout)
--------------------------------------------------------------

r13b shows the block with the trunk stage's repair round. It is not a clean-checkout run, and no release is made
from it. It was built so:

1. A clone of cc2720d, its ``build/flow`` a copy of r13's after r13's trunk stage (synthesis to the trunk's six
   rounds). cc2720d's rounds are 4ebb1db's: ``trunk_route.tcl`` changed only in the repair branch and in writing
   the trunk database after every round. The stamps of the stages through ``grt`` were written again for the
   clone's paths, with the hash the flow computes (``flow/flow.mk``, ``glc_stage_command``), since the stamp hash
   names the checkout's path.
2. The rule check on r13's trunk database named one net, ``clock_root_net``; its repair round (``GLC_TRUNK_ROUND=6
   GLC_TRUNK_REPAIR=clock_root_net``, 5 threads) ended with 0 violations after two passes (1, 0), and the rule
   check on the trunk database then read 0. This is the step ``trunk_rounds.sh`` runs after the last round; it
   was run by hand, and the trunk stage's stamp written with the flow's hash.
3. ``make signoff NUM_CORES=10`` in the clone ran from the route on (route 2,574 s beside r13's sign-off, eco 88,
   ends 2, final 188).

Route: 0 violations after seven passes (20,366, 2,247, 1,427, 70, 13, 13, 0), 559,543 um of wire, 577,563 vias.
``signoff run`` ended ``SIGNOFF FAIL glc (not signed off): 29 passed; failed: rebuilt``, ``rebuilt`` failing on
the views of r8 as in r13. Its views are now the committed ones (``views/``).

**Rule check: trunk 0, padding 0, reserved tracks 0, abstract 0** (``make rule-check`` in the run: PASS).

.. list-table::
   :header-rows: 1

   * - worst slack (ps)
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``func``
     - +14.8
     - +148.0
     - +202.4
     - +33.8
     - +21.7
     - +8.6
   * - ``shift``
     - +716.7
     - +792.7
     - +836.6
     - +1.7
     - +7.6
     - +8.6

Clock: mean arrival 246.9 ps at SS, clock slew 51.2 ps, port skew 25.1 ps; skew script 217.8 to 279.6 ps, 61.7 ps of
skew, every macro 2.0 to 25.0 ps ahead of its feeders, no macro input behind more than one hold cell. IR drop 2.60% on
the worse rail, power 85.30 mW, 48,301 placed cells, 7,561 um2 of cells, SLVT 0.00%, utilization 51.92% and 53.65%.
DRC 0 beyond the 52,725 stock markers, LVS clean. Pictures: ``r13b_routed.png`` and ``r13b_trunk.png``.

Against r12 (the flow before the trunk stage): setup at SS +1.7 ps, hold in ``shift`` at SS 4.4 ps less (+6.1 to
+1.7 ps, the tightest hold figure of the block), hold at FF 3.0 ps more; 1,410 um less wire and 14,705 fewer vias;
the trunk's M6 and M7 wire 0.4 mm more.

With its views committed (a1c8761) and pulled into r13b's clone, ``signoff run signoff/glc.toml --release --out
build/signoff/release`` on r13b's build ended::

    SIGNOFF PASS glc: 30 passed; not applicable: frozen, antenna, levels, faults

with the report's ``release`` true and ``rebuilt`` passing on all 6 items. The project's scripts of r13b's ``make
signoff`` passed: rule check (0 / 0 / 0 / 0), scan shift (17 chains, 3 runs, 4,482 ``scan_out`` cycles compared),
four-state reset, spine check, model comparison, figures and pictures. Since r13b is not a clean checkout, this pass
is a preview of release 1.1, and no tag is made from it.
