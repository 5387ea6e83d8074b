r1: first routed block
======================

Run r1 took the full-size design from a clean checkout to GDS at eight threads with the manufacturability rules in
force. Its stages ran at commit ae452fe. Two earlier attempts in the same build stopped, and each time only the
stages whose inputs had changed ran again: the clock-tree hook stopped on EST-0104 (timing read between database
edits) and then crashed in ``repair_design`` after the second scan stitch had reconnected ports, and the first global
route did not converge (below). Synthesis, floorplan and placement took under ten minutes, the clock tree 464 s,
global routing 344 s, detailed routing 48 minutes (25.8 GB) and the final report and GDS 255 s. A full
``signoff run`` took 885 s at ten cores.

Clock tree
----------

The tree builder alone spread the core-domain registers over 111 ps. The balancing hook then added 2,147 delay
buffers in 9 passes::

    clock_balance: gate pass 0, target 413.5 ps, latest branch at 413.5 ps, 330 branches delayed
    clock_balance: leaf pass 0, target 433.2 ps, latest branch at 433.2 ps, 1058 branches delayed
    clock_balance: 1085 leaves, 2147 delay buffers
    scan_stitch: 17 chains of 593 594 ... 594 194 flops, 19 unloaded buffers removed

Repair after the tree started from -154 ps (426 endpoints, mostly clock-gate enables and lookup paths launched from
late branches) and ended at +0.1 ps with 135 buffers, 135 resized cells and 3,246 hold buffers at a 15 ps margin.

Global route
------------

The first global route overflowed around the clock gates of the lookup and did not converge in 30 extra iterations
(1,522 congested regions at iteration 25, each like ``capacity:18 usage:205``). The tree builder gives its nets a
double-spacing rule, which does not fit the three free M6 tracks of each four. With the rule taken off 700 clock
nets and the platform's 25% capacity cut not applied again on M6 and M7, global routing ran in 24 s with no
overflow (M6 13% and M7 3% used), and repair at its parasitics ended at +0.1 ps with 169 more hold buffers.
Detailed routing ended with 0 violations after 20,625, 3,333, 2,491, 120 and 1 in its first iterations.

Sign-off
--------

Before and after, at SS in ``func`` unless stated:

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree (placement parasitics)
     - routed (sign-off, extracted)
   * - setup WNS
     - -28 ps (own STA)
     - -28 ps, 15 endpoints, TNS -0.17 ns
   * - hold WNS at FF
     - -18 ps (own STA)
     - -4.6 ps, 5 endpoints (fakeram ``wd_in``)
   * - skew, registers and macros (own script)
     - 62 ps
     - 56 ps (sign-off's clock skew 49 ps)
   * - macros ahead of their feeding flops
     - -13 to +15 ps
     - -8 to +23 ps
   * - hold cells on one macro input path
     - up to 4
     - up to 5

The worst setup path runs from ``lookup.compare_copy[1].address[25]`` (clocked at 442 ps) to
``lookup.hit_primitive_base[8]`` behind ``lookup.hit_gate`` (clocked at 361 ps). Its 81 ps of skew at the
sign-off's derated edges is more than the balancing measured at the tree, where every branch stood within about
7 ps of the target. The worst hold path runs from ``decoder.vertex_lane[0].datapath.vertex[16]`` to
``vertex_bank[0]`` of copy 1, whose clock at FF arrived 42 ps after the flop's. Excerpts are in
``r1_worst_setup.txt`` and ``r1_worst_hold.txt``.

Other results: DRC 0 violations (54,022 markers of the 16 rules that stock blocks also break, not judged), LVS
clean against the LEF pins of the macros, IR drop 2.60% (18.2 mV) at 85.7 mW from the workload, 51,607 placed cells
(7,678 um2), no SLVT. The scan shift simulation passed through all 17 chains without delays and with SDF delays at
FF and SS, and the four-state reset simulation passed on the final netlist.

Three items failed on the block itself:

- the rule check counted 2,316 trunk shapes off M6 and M7, with 0 padding faults, 0 shapes on reserved tracks and 0
  obstructions over them in the abstract. Trunk nets such as ``clknet_0_assembly.gen_buffer[1].entry_clock`` had
  their guides mostly on M4 and M5, although the clock range was M6 to M7;
- ``scan_out[2]``, ``scan_out[3]`` and ``scan_out[9]`` met functional logic without a buffer after the second stitch;
- shift-mode setup read -3.34 ns from ``core_rst_n`` to ``req_ready``, because the SDC bounded ``core_rst_n`` to
  943 ps in every mode.

Sign-off also listed 139 clock-domain crossings without an entry (the handshake synchronisers and the counter
snapshot), and 21 pending rows under which nothing failed. Run r2 answers the first two from the clock tree of this
run, and the constraints and the sign-off configuration were corrected for the rest.
