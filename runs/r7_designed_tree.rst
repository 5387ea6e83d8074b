r7: the designed clock tree, the trunk routed alone, and the repair route in a fresh process
=============================================================================================

Run r7 is ``make signoff NUM_CORES=8`` from a clean checkout of commit 97c496f (RTL e52d668), with later commits
pulled into the same clone for the route stages: 8b9d2d9 and 8dcbfd9 for the trunk route, and 8d1cd20 with
e38fc56 for the flow's own route. The stages before the route did not rerun (their inputs were unchanged).

Clock tree
----------

The tree is the structure of trial p6h: root, two spines, 19 taps, 160 groups and 975 leaf drivers (745 cloned
clock gates among them), 353 clock buffers in all and 194 trunk nets. The stage log read::

    clock_tree built: register leaves 975 from 236.1 to 302.7 ps, macros 13 from 253.3 to 296.3 ps, 353 clock buffers
    trunk_layers: 1198 clock nets, 194 trunk nets, 0 split from their registers
    clock_tree trimmed: register leaves 975 from 235.9 to 295.7 ps, macros 13 from 251.6 to 275.3 ps, 353 clock buffers

The repair after the tree started from -255.5 ps at SS, on the enable of a cloned clock gate of the output queue's
head (``assembly_head_gate_gate_cell_clone_32/ENA``), and ended at +0.12 ps with 397 endpoints repaired. Hold started
at -53.5 ps and took 1,818 hold buffers to reach its 15 ps margin, most of them on scan inputs. After global routing
(no overflow) the repair read +0.002 ps of setup and +15.0 ps of hold, with 51 more hold buffers.

Trunk route
-----------

Two attempts routed the 194 trunk nets alone before every other net, with all other signal nets held as special.
A first start stopped at once on the guides of the held nets (DRT-0218, 1,002 nets), whose guides are since kept
aside for the trunk route and put back afterwards.

.. list-table::
   :header-rows: 1

   * - attempt
     - router passes
     - result
   * - M2 to M5 blocked outside 0.4 um windows at the trunk pins (61,584 obstructions)
     - 709 violations after the first pass, 298 during the second, 14 minutes a pass
     - stopped
   * - no blocking, trunk guides on M6 and M7 with pin via stacks
     - 283, 10, 2, 0 violations in four passes (15.5 minutes)
     - the router then crashed writing pin access points (signal 11 in ``dbITerm::setAccessPoint``) for nets held as
       special

The route stage therefore went back to the flow's own detailed route of every net, with the trunk on its twin
M6/M7 guides as in run r5.

Route and repair
----------------

The flow's own detailed route (8 threads) ended without violations after 16 passes (20,175 after the first, 3,175
after the second, 2,233 after the third), in 6,398 s from the start of the stage, part of it beside other work.
The rule check on this routed database (``5_3_fillcell.odb``, before the repair) counted 542 trunk shapes off M6 and
M7 among the 194 trunk nets (run r5: 1,709 among 2,549), mostly on the ring clock's tree and the macro branch; padding
0 and reserved tracks 0.

The repair stage (``eco.tcl`` of commit 97c496f, 427 s) read from its own extraction of the routed block::

    eco before: slow setup -5.5 ps (tns -5.5), hold 9.0 ps
    eco before: fast setup 207.4 ps (tns 0.0), hold 4.5 ps

One endpoint missed setup, by 5.5 ps, where run b1 on the balanced tree read -12.8 ps (tns -74.8) and +1.1 ps of
hold. The repair inserted 65 buffers on 38 nets for slew, resized 217 cells and inserted 6 buffers to a 30 ps setup
margin (+30.1 ps by its estimate), added 10 hold buffers to an 8 ps margin, and merged the hold chains of 213 macro
inputs into one delay cell each (run r5 merged 476). Nine inputs were left behind buffer chains that hold no hold
cell. It wrote the database with 1,400 changed nets unrouted, and ``eco_route`` routed them in a fresh process, keeping
every other wire. Its first pass read no violation over its first 20% and then 819,546 by 40%, about as many as the
in-session route of run r2's database had read with the old wires kept (about 835,000). The fresh process is
therefore not what clears them: the router finds the route stage's own wires in violation once they are read back
from the database. At that rate the pass was a full reroute of the block, which would not have ended in the time
left, so ``eco_route`` was stopped after 12 minutes.

Final stage and sign-off on the route stage's database
------------------------------------------------------

The final stage (``do-finish do-gds``) then ran on the route stage's database as it was (``5_3_fillcell.odb`` copied
to ``5_route.odb``), without the repair, so that the routed block of the new tree goes through sign-off as run r3's
did.

The final stage took about seven minutes. ``signoff run`` then read (the checks in order of their end)::

    PASS  lock, size, placement, structure, design, grid, bench, macros, crossings, equiv, coverage, parasitics
    FAIL  electrical   10 of 13 items passed
          fail slew/func/SS: 79 pins over; worst decoder_triangle_gate_gate_cell_clone_5/SE 0.3682 ns (at most 0.32)
          fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[9]
    PASS  corners
    FAIL  slack        41 of 42 items passed
          fail setup/func/SS: -0.005492 ns, lookup.compare_copy[3].address[1]$_DFFE_PP_/QN to
            lookup.hit_primitive_base[8]$_DFF_P_/D; 1 of 21520 endpoints miss
    PASS  gatesim
    FAIL  lvs          7 of 8 items passed: nothing fails under the pending row glc:lvs
    PASS  power, mutants, exceptions
    FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 60.448 ps (at most 60), decoder.vertex_lane[1].datapath.vertex[14]$_DFF_P_/CLK
    PASS  constrained, sdc
    FAIL  routing      6 of 7 items passed: nothing fails under the pending row glc:routing
    PASS  ir           VDD 2.38%, VSS 2.60%
    PASS  rtl
    FAIL  drc          3 of 4 items passed: nothing fails under the pending row glc:drc
                       (53,095 markers in 16 rules that stock blocks break too, 90 of 450 windows)
    FAIL  record       the figures moved from run r5's
    SIGNOFF FAIL glc (not signed off): 22 passed; failed: routing, drc, lvs, slack, clocks, electrical, record

Routing, DRC and LVS are therefore clean on the designed tree's route; they failed only on the pending rows of run
r5, which are now removed. A second run, ``signoff run --record`` on the same build with the pending rows of this
commit (slack, electrical, clocks and the rule check), read::

    SIGNOFF OPEN glc (not signed off): 25 passed; open: slack, clocks, electrical

and wrote ``runs/signoff.csv``.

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
     - -5.5
     - +151.9
     - +207.2
     - +33.6
     - +22.5
     - +6.2
   * - ``shift``
     - +713.2
     - +790.3
     - +834.7
     - +9.0
     - +11.2
     - +4.4

The worst setup path (``r7_worst_setup.txt``) launches from a register on the west spine at 264 ps and captures at a
register behind a cloned ``lookup.hit_gate`` on the east spine at 222 ps. The two clocks share only the root, so the
common path credit is 8.5 ps, and the 42 ps by which the capture clock is early is the miss. The worst hold path at
FF is in ``r7_worst_hold.txt``.

The project's scripts on the final database: skew 63.2 ps over 9,513 registers and macros (pass), clock gates 183.7
to 216.5 ps, ungated registers 211.4 to 264.1 ps; seven macros 1.4 to 19.3 ps early and six 4.5 to 16.7 ps after
the flops that feed them (the tag RAMs the latest), which the skew script fails; 214 of 1,526 macro inputs behind
more than one hold cell (fail, the merge of the repair stage being absent); SLVT 0%; outline and utilization
53.38% (pass); rule check 542 trunk shapes off M6/M7, padding 0, reserved tracks 0, abstract 0 (fail on the trunk);
scan shift of 17 chains without delays and with SDF at FF and SS (pass); four-state reset on the final netlist
(pass). The hand-off views were built from this database with the scripts of commit e074864 and committed in
``views/``.

Not done in r7: the repair stage's route, and with it a database that meets setup, slew and the macro input rule;
a release run.
