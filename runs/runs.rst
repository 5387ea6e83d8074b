Runs
====

Every run is at full size, with the manufacturability rules in force and the 943 ps clock. Timing is at the SS
corner in mode ``func`` with placement parasitics, ideal clocks, 5% OCV and 28 ps setup uncertainty, unless a column
says otherwise. Hold is at the FF corner before any clock tree. For a routed run both come from ``signoff`` on the
extracted layout. Overflow is the global router's. Cell area is the
standard-cell area at global placement, without the 14,923 um2 of macros.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - instances
   * - p1
     - 1813068 with the first lookup and encoded store
     - detailed placement
     - -135
     - -24.1
     - -6.8
     - not routed
     - not routed
     - 6,763
     - 50,818
   * - p2
     - 2bbebbf with the retimed decoder and assembly and an intermediate lookup
     - detailed placement
     - -101
     - -3.43
     - -7.3
     - not routed
     - not routed
     - 6,907
     - 49,385
   * - p3
     - 9be2f8f
     - detailed placement
     - -6
     - -0.006
     - -10.5
     - not routed
     - not routed
     - 7,025
     - 49,481
   * - p4
     - 9be2f8f with ``cts_post.tcl``
     - clock tree and its repair (trial)
     - -17 (propagated)
     - -0.16
     - -72 after 2,018 hold buffers
     - not routed
     - not routed
     - not measured
     - 69,565
   * - p5
     - e52d668
     - detailed placement
     - -44
     - -0.60
     - -5.8
     - not routed
     - not routed
     - 6,988
     - 49,477
   * - r1
     - e52d668, flow at ae452fe
     - GDS, full sign-off
     - -28 (routed)
     - -0.17
     - -4.6 (routed)
     - 0
     - 0 (54,022 stock markers)
     - 7,678
     - 51,607 cells
   * - r2
     - e52d668, flow at 6dbdb14 from r1's tree
     - GDS, full sign-off
     - -19 (routed)
     - -0.08
     - +1.4 (routed)
     - 0
     - 0 (54,111 stock markers)
     - 7,678
     - 51,610 cells
   * - r3
     - e52d668, flow at 9ccbb1a from a clean checkout
     - GDS, full sign-off
     - -16 (routed)
     - -0.12
     - -0.6 (routed)
     - 0
     - 0 (53,957 stock markers)
     - 7,676
     - 51,576 cells
   * - r4
     - e52d668, flow at 7e6f294 with the first eco stage
     - eco stage (stopped in the final stage)
     - -31 (eco's own extraction)
     - -0.10
     - -1.0 (eco's own extraction)
     - 0
     - 0 router violations
     - not measured
     - not measured
   * - r5
     - e52d668, flow at 7e6f294 with the eco stage of 4e42e2e
     - GDS, full sign-off
     - +2.8 (routed)
     - 0
     - +3.8 (routed)
     - 0
     - 28,600 beyond stock (52,928 stock markers)
     - 7,684
     - 51,754 cells
   * - p6
     - e52d668, flow at 6a2073a up to placement, trial trees of 93b1b05 to 97c496f
     - clock tree trials (see p6_clock_tree_design.rst)
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - not read
   * - r6
     - e52d668, flow at 93b1b05 from a clean checkout
     - detailed route (stopped to free the machine for r7)
     - +0.06 (global route estimate)
     - 0
     - +15.0 (global route estimate)
     - 0
     - not reached
     - not measured
     - not measured
   * - b1
     - e52d668, flow at 6a2073a from a clean checkout, eco stage of 93b1b05
     - eco stage (eco_route not run)
     - -12.8 (eco's own extraction)
     - -0.07
     - +1.1 (eco's own extraction)
     - 0
     - 0 router violations
     - not measured
     - not measured
   * - r7
     - e52d668, flow at 97c496f from a clean checkout, route stages of 8b9d2d9 to e38fc56
     - GDS, full sign-off of the route stage's database (the repair route stopped)
     - -5.5 (routed)
     - -0.0055
     - +6.2 (routed)
     - 0
     - see the r7 record
     - not measured
     - not measured
   * - p7
     - e52d668, flow of f682932 on run r7's placement and routed database
     - tree and global route trials, and the repair after routing on r7's route (see p7_route_margins.rst)
     - +18.1 (global route estimate, trial x3); +10.8 after the threshold swaps on r7's route (its own extraction)
     - 0
     - +15.0 (global route estimate, trial x3)
     - not read
     - not routed
     - not measured
     - not measured
   * - r8
     - e52d668, flow at f682932 from a clean checkout through the route; repair and final stages of e87c951
     - GDS, full sign-off: SIGNOFF FAIL at e689734 (routing and DRC from the repair stage's written database);
       SIGNOFF PASS at d91eebd (record) and at ee821da (release 1.0)
     - +13.1 (routed)
     - 0
     - +5.6 (routed)
     - 0
     - 0 beyond stock (53,185 stock markers, 90 of 450 windows); 0 router violations
     - 7,561
     - 48,301 placed cells
   * - r9
     - e52d668, flow of 56d2f84 from a clean checkout; ``ends`` and later of 3f561d1 in the same clone
     - final stage stopped (no ``5_route.sdc``); after the fix, GDS and full sign-off: SIGNOFF PASS (30 passed)
     - +13.1 (routed)
     - 0
     - +5.6 (routed)
     - 0
     - 0 beyond stock (53,185 stock markers, 90 of 450 windows); 0 router violations
     - 7,561
     - 48,301 placed cells
   * - r10
     - e52d668, flow of 3f561d1 from a clean checkout, one ``make signoff`` with no edit in the clone
     - GDS, full sign-off: SIGNOFF PASS (30 passed); release run SIGNOFF PASS (30 passed, release 1.0.1)
     - +13.1 (routed)
     - 0
     - +5.6 (routed)
     - 0
     - 0 beyond stock (53,185 stock markers, 90 of 450 windows); 0 router violations
     - 7,561
     - 48,301 placed cells
   * - r12
     - e52d668, flow of 7b3f81c from a clean checkout, one ``make signoff``
     - GDS, full sign-off: SIGNOFF PASS (30 passed); release run SIGNOFF PASS; rule check trunk 638
     - +13.1 (routed)
     - 0
     - +5.6 (routed)
     - 0
     - 0 beyond stock (53,185 stock markers); 0 router violations
     - 7,561
     - 48,301 placed cells
   * - r13
     - e52d668, flow of 4ebb1db (trunk stage) from a clean checkout, one ``make signoff``
     - GDS, full sign-off: SIGNOFF FAIL on ``rebuilt`` only (r8's views); rule check trunk 3
     - +14.8 (routed)
     - 0
     - +2.2 (routed, ``shift`` SS)
     - 0
     - 0 beyond stock (52,725 stock markers); 0 router violations
     - 7,561
     - 48,301 placed cells
   * - r13b
     - e52d668, flow of cc2720d on r13's trunk rounds (repair round by hand; not a clean checkout)
     - GDS, full sign-off: SIGNOFF FAIL on ``rebuilt`` only; with its views committed (a1c8761), release run
       SIGNOFF PASS (30 passed); rule check 0 / 0 / 0 / 0
     - +14.8 (routed)
     - 0
     - +1.7 (routed, ``shift`` SS)
     - 0
     - 0 beyond stock (52,725 stock markers); 0 router violations
     - 7,561
     - 48,301 placed cells
   * - r14
     - e52d668, clean checkout of 00c59af in one ``make signoff``; release 1.1 at a186e48 (``v1.1``)
     - GDS, full sign-off: SIGNOFF PASS (30 passed), release run SIGNOFF PASS; rule check 0 / 0 / 0 / 0; trunk
       joins 0 not allowed (``r14_release_1_1.rst``)
     - +14.8 (routed)
     - 0
     - +1.7 (routed, ``shift`` SS)
     - 0
     - 0 beyond stock (52,725 stock markers); 0 router violations
     - 7,561
     - 48,301 placed cells
   * - r15
     - e52d668, flow of 153c4ad (first spare modules), clean checkout
     - stopped in the tree stage: 97 modules, 1,067 spare cells, supplies unconnected (``global_connect`` skips
       dont_touch cells); not routed (``r16_release_1_2.rst``)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
     - not counted
   * - r16
     - e52d668, clean checkout of 96ae2da carried forward to b829706 in one clone (spares, port hold stage, ECO
       stage); release 1.2
     - GDS, full sign-off with ``--record``: SIGNOFF PASS (29 passed); release run at b829706; rule check
       0 / 0 / 0 / 0; trunk joins 0 not allowed; 54 spare modules (``r16_release_1_2.rst``)
     - +16.7 (routed)
     - 0
     - +8.6 (routed, FF); ``shift`` SS +25.4
     - 0
     - 0 beyond stock (53,252 stock markers); 0 router violations
     - 7,633
     - 48,980 placed cells
   * - r17
     - e52d668 (``base/rtl``), clean clone of ``v1.2`` (b829706) in another folder; then the ECO stage of
       ``eco/decode_hold`` at c17efc0 on it
     - GDS; ``make base-check`` PASS against r16 (DEF, netlist and GDS with zeroed dates equal, ``.odb`` bytes
       not); the change on it gave r18's DEF, netlist and views (``r19_release_1_3.rst``)
     - not signed off (equal to r16 by DEF)
     - 0
     - not signed off
     - 0
     - not signed off
     - 7,633
     - 48,980 placed cells
   * - r18
     - ``rtl/`` of 12d7733 (DECODE_CYCLES held by ``counter_enable``) in spares on r16's base; two attempts
     - attempt 1 stopped by the stage's own timing (-65.9 ps at SS on ``done_valid``'s net); attempt 2: GDS, 12
       nets rerouted, nothing else moved; sign-off 30 passed, ``record`` not yet written (``r19_release_1_3.rst``)
     - +16.7 (routed)
     - 0
     - +8.6 (routed, FF); ``shift`` SS +25.4
     - 0
     - 0 beyond stock (53,262 stock markers); 0 router violations
     - 7,633
     - 48,980 placed cells
   * - r19
     - ``rtl/`` of df9490d on the base of ``base/rtl`` (e52d668); clean clone of df9490d, one uninterrupted
       ``make signoff NUM_CORES=10 SIGNOFF_ARGS=--record``; release 1.3
     - GDS of base and change; sign-off SIGNOFF PASS (30 passed), ``--release`` SIGNOFF PASS (31 passed); base
       check PASS; 12 nets rerouted, nothing else moved; rule check 0 / 0 / 0 / 0; trunk joins 0 not allowed
       (``r19_release_1_3.rst``)
     - +16.7 (routed)
     - 0
     - +8.6 (routed, FF); ``shift`` SS +25.4
     - 0
     - 0 beyond stock (53,262 stock markers); 0 router violations
     - 7,633
     - 48,980 placed cells
   * - r20
     - ``rtl/`` of 0cc5e7e (release 2.0: the six encoded-store macros behind clock gates); flow inputs of
       495f836, development build in the working checkout at 10 threads, started four times
       (``r20_power_dev.rst``)
     - GDS and views; sign-off SIGNOFF PASS (29 passed), power 68.89 mW against 85.21; rule check 0 / 0 / 0 / 0;
       trunk joins 0 not allowed; hold +0.6 ps at FF, under the +6 ps target; 53 spare modules
     - +10.1 (routed)
     - 0
     - +0.6 (routed, FF); ``shift`` SS +28.8
     - 0
     - 0 beyond stock (53,211 stock markers); 0 router violations
     - 7,678
     - 49,103 instances at the spare check
   * - r21
     - ``rtl/`` of 0cc5e7e; flow inputs of b8774cf (gated macros' flow-only hold uncertainty), development build
       in the working checkout at 10 threads (``r21_r22_hold_trunk.rst``)
     - GDS; not signed off; ECO-stage extraction FF hold +4.2 to +8.2 ps after 13 hold swaps; rule check FAIL, 1
       trunk segment off M6/M7 (an M2 join of two clock-gate pins); 54 spare modules
     - +10.1 (ECO-stage extraction)
     - not signed off
     - +8.2 (ECO-stage extraction, FF)
     - 0
     - not signed off
     - not read
     - not read
   * - r22
     - ``rtl/`` of 0cc5e7e; flow inputs of 677dcda (trunk stage's cut-window repair pass), development build in
       the working checkout at 10 threads (``r21_r22_hold_trunk.rst``)
     - GDS and views (f13656d); not signed off; rule check 0 / 0 / 0 / 0
     - +10.4 (ECO-stage extraction)
     - not signed off
     - +8.2 (ECO-stage extraction, FF)
     - 0
     - not signed off
     - not read
     - not read
   * - r23
     - ``rtl/`` of 0cc5e7e; clean clone, ``make signoff SIGNOFF_ARGS=--record`` at f13656d, again at 7c3a4ac
       (route stage onwards) and at 59cac30 (views committed; no stage reran); release 2.0
       (``r23_release_2_0.rst``)
     - GDS and views; sign-off SIGNOFF PASS (29 passed), power 68.87 mW; rule check 0 / 0 / 0 / 0; trunk joins 0
       not allowed; 54 spare modules; no macro input behind more than one hold cell. First pass: ``electrical``
       failed (348 ps slew at one port hold buffer) and 4 macro inputs behind two hold cells
     - +11.7 (routed)
     - 0
     - +8.1 (routed, FF); ``shift`` SS +28.6
     - 0
     - 0 beyond stock (52,750 stock markers); 0 router violations
     - 7,686
     - 49,256 instances at the spare check
   * - r24
     - ``rtl/`` of 5ac5959 (flush and counter repairs); clean clone, ``make signoff SIGNOFF_ARGS=--record`` at
       5ac5959 (stopped after the views) and at 0fd92c5 (views committed; no stage reran)
       (``r24_flush_counters.rst``)
     - GDS and views; sign-off SIGNOFF PASS (29 passed), power 68.97 mW; rule check 0 / 0 / 0 / 0. Project
       checks ``figures`` (4 macro inputs behind two hold cells) and ``trunk-joins`` (1 join not allowed) failed
     - +12.3 (routed)
     - 0
     - +8.3 (routed, FF); ``shift`` SS +24.8
     - 0
     - 0 beyond stock (53,021 stock markers); 0 router violations
     - 7,726
     - 49,564 placed cells at sign-off
   * - r25
     - ``rtl/`` of 5ac5959, as r24; r24's clean clone with its stages to the trunk kept, ``make views`` at 600df36
       (trunk confirm stage, shared-hold branch) from the trunk confirm stage on, then ``make signoff
       SIGNOFF_ARGS=--record`` at 54a8f79 (views committed; no stage reran) (``r25_trunk_hold.rst``)
     - GDS and views; sign-off SIGNOFF PASS (29 passed), power 68.97 mW; rule check 0 / 0 / 0 / 0; every project
       check passed (trunk joins 104, all allowed; 0 macro inputs behind two hold cells)
     - +14.6 (routed)
     - 0
     - +8.1 (routed, FF); ``shift`` SS +25.1
     - 0
     - 0 beyond stock (53,073 stock markers); 0 router violations
     - 7,726
     - 49,566 placed cells at sign-off
   * - r26
     - ``rtl/`` of 5ac5959, as r25; clean clone of 0431c86 (supply lines lengthened past their last V7 cut) built
       from an empty folder, ``make signoff-run SIGNOFF_ARGS=--record`` and the release checks at 55f59a0 (views
       committed; no stage reran), ``make via-enclosure`` at 3b848b9 (``r26_via_enclosure.rst``)
     - GDS and views; sign-off SIGNOFF PASS (28 passed, lock not applicable in the clone), power 68.97 mW; rule
       check 0 / 0 / 0 / 0; every other project check passed; via enclosure failed at 55f59a0 on V1.M1.EN.1
       (14,462 cuts) and passed at 3b848b9, where that rule is a stock class
     - +14.6 (routed)
     - 0
     - +8.1 (routed, FF); ``shift`` SS +25.1
     - 0
     - 0 beyond stock (53,073 stock markers); 0 router violations
     - 7,726
     - 49,566 placed cells at sign-off
