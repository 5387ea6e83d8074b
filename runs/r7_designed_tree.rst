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
