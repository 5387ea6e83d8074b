Trunk trials t1
===============

These trials look for the cause of the rule check's trunk count (638 on run r10) and for a route that holds the
trunk on M6 and M7. None reached a clean trunk route, so the flow is unchanged and the count stays open.

.. list-table::
   :header-rows: 1

   * - trial
     - what was routed
     - router violations at the end
     - trunk shapes off M6/M7
   * - t1a
     - the 220 trunk nets alone on r10's ``5_1_grt.odb``, every other signal net removed, no obstruction
     - 0 after four passes (292, 13, 1, 0)
     - 641 on 179 nets (r10's block route: 638 on 185)
   * - t1b
     - as t1a, with M2 to M5 obstructed outside a 0.5 um window around each trunk pin, windows merged where they meet
     - 0 after 34 passes
     - 308 on 138 nets
   * - t1c
     - as t1b, with every two windows that meet cut back to the midpoint between their pins
     - 58, unchanged from the fifth pass on (stopped)
     - not read
   * - t1d
     - the committed ``make trunk-trial`` form (nets in rounds, windows cut only within a net), on the flow's gcd
       design with its clock port named in a scratch copy of ``trunk.tcl``
     - round 1 (clock port net, 2 pins): 0; round 2 (``clknet_0_clk``, 5 pins): 22 shorts against the obstructions
       after 64 passes
     - not read

t1a to t1c ran from earlier, uncommitted forms of ``flow/scripts/trunk_route.tcl`` in a build folder that no longer
exists; their figures are those read from the router log and the rule check at the time, and the reports were not
kept. t1d ran the committed script (``runs/t1_gcd_round2_drc.txt`` holds the first lines of its round-2 report).
t1a shows that the other nets are not the cause: alone, the router joins trunk pins 1 to 2 um apart on M2 and M3
rather than climb to M6 and back. The windows of t1b to t1d either let it do so inside a merged window or leave the
via stacks no room.

``make wiring-case`` (``runs/t1_wiring_case.txt``, run at 2bd1cc0) shows that the router holds FIXED wiring exactly
and never completes a partly routed net, so via stacks written into the trunk nets' wiring ahead of the detailed
route (the straight-stack method) would leave the nets open. That method was not tried on the block, and no method
was taken to a full route, so no design review of one was made.
