r14: the clean-checkout run of release 1.1
=========================================

What was run
------------

1. A clone of 00c59af in a folder of its own, with the locked limits beside it, and ``make signoff NUM_CORES=10``
   in it, one command, no edit or pull, from 22:09 to 00:13 UTC (2 h 4 min; the machine did nothing else
   heavy). Stage times (s): synth 96, floorplan 66, global place 162, place 54, cts 233, grt 299, trunk 2,589,
   route 1,906, eco 94, ends 3, final 201; then the views, ``signoff run`` and the project's scripts.
2. In the same clone, a fast-forward to a186e48, whose changes after 00c59af are the trunk-joins check, its bad
   copies and documents, none of them an input of a flow stage. ``make final NUM_CORES=10`` then printed
   ``inputs unchanged`` for every stage from synth to final, so the build is a186e48's too.
3. ``signoff run signoff/glc.toml --release --out build/signoff/release`` at a186e48 (00:14 to 00:24 UTC), and
   ``make trunk-joins`` and ``make trunk-breakdown`` on the final database.

Release 1.1 is a186e48, tagged ``v1.1``.

Results
-------

``make signoff``'s own ``signoff run`` and the release run both ended::

    SIGNOFF PASS glc: 30 passed; not applicable: frozen, antenna, levels, faults

with the release report's ``release`` true. ``rebuilt`` passed on all six committed views: the LEF, the pin order and
the rule-check report equal the build's byte for byte, and the three Liberty models differ in 0 entries. Every
project script in ``make signoff`` passed; its log holds no make error (the exit status itself was not kept).

- Trunk stage: six rounds of 108, 27, 63, 17, 4 and 1 nets, each ending with 0 violations; the rule check on the
  trunk database then named ``clock_root_net``, whose repair round ended clean (1, then 0 violations), and the
  third read found no trunk shape off M6/M7 (``trunk_rounds: no trunk shape off M6/M7 after repair pass 1``).
  ``5_1_trunk.def`` is byte for byte r13b's.
- Route: 0 violations after seven passes, 559,543 um of wire and 577,563 vias (M6 48,484 um, M7 9,492 um), as
  r13b. The repair stage found nothing to swap.
- **Rule check: trunk 0, padding 0, reserved tracks 0, abstract 0.** ``make trunk-breakdown``: 0 shapes on 0 of
  220 trunk nets (``r14_trunk_breakdown.txt``).
- ``make trunk-joins`` (a186e48): 104 groups of M1 to M5 shapes that join two or more pins of one trunk net, all
  between pins chained under 0.3 um (gaps 0.061 to 0.274 um; the groups' longest sides 0.67 um on average and
  2.30 um at most), 0 not allowed; 220 of 220 trunk nets connected (``r14_trunk_joins.txt``, an excerpt). The
  same list as r13b's. ``make trunk-joins-cases`` on this database: both bad copies fail on their own net.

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

Clock: sign-off's mean core clock arrival 246.9 ps at SS (181.5 at TT, 146.0 at FF), clock skew 61.7 ps, port skew
25.1 ps, worst clock slew 51.2 ps. The skew script reads the register and macro clock pins from 217.8 to 279.6 ps at
SS, 61.7 ps of skew (limit 80), every macro 2.0 to 25.0 ps ahead of its feeders (window 0 to 30), and no macro
input behind more than one hold cell.

Static IR drop: VDD 2.38%, VSS 2.60%, both at ``tag_ram[0]``. Power 85.30 mW at TT (leakage 1.71 mW). 48,301
placed cells, 7,561 um2 of cells, utilization 51.92% at floorplan and 53.65% routed, SLVT 0.00%. DRC: 0 beyond the
52,725 stock markers; LVS clean (0 shorts, 0 of 50,100 nets open). Scan shift: 17 chains, 3 runs, 4,482
``scan_out`` cycles compared; four-state reset passes on the RTL and the final netlist; spine check passes; the
model comparison ran at SS and FF (40 rows).

Every figure equals run r13b's. Against r12 (the flow before the trunk stage, the figures of release 1.0.1): setup
at SS +1.7 ps, hold in ``shift`` at SS 4.4 ps less (+6.1 to +1.7 ps), hold at FF 3.0 ps more, skew 0.4 ps more,
mean arrival 2.1 ps later, 1,410 um less wire and 14,705 fewer vias.

Pictures: ``r14_routed.png`` (the layout without the supply network) and ``r14_trunk.png`` (the core_clk trunk, one
colour per layer: M6 and M7, with the pins' via stacks, the shared stack regions among them, in grey; no other
shape below M6).
