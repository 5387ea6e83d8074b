r2: trunk guides and scan port buffers
======================================

Run r2 starts from the clock-tree database of run r1 and repeats global routing, detailed routing and the final
stage at eight threads with two changes in the global-route hooks (commit 6dbdb14 with the hook fix of the next
commit): a buffer on every ``scan_out`` pin that shared its net with functional logic, and the trunk guides below M6
moved to M6 and M7 after global routing, with a guide on every layer up to M7 over each trunk pin. The stages before
global routing are r1's, and no input of theirs differs from the later commits except the clock layer range in the
flow settings, which reaches no net before the tree. Global routing took 335 s, detailed routing and fill 49
minutes, the final stage and GDS 284 s.

The hooks reported::

    grt_pre: non-default rule taken off 700 clock nets
    grt_pre: 3 scan outputs given a port buffer
    grt_post: 2549 trunk nets, 334 guides moved to M6 and M7, 6197 pins given a via stack guide

Detailed routing ended with 0 violations (20,776 after the first iteration, 3,068 after the second, 10 in the
stubborn-tile iterations).

.. list-table::
   :header-rows: 1

   * - figure
     - r1
     - r2
   * - setup WNS at SS, ``func``
     - -28 ps, 15 endpoints
     - -19 ps, 11 endpoints, TNS -0.08 ns
   * - hold WNS at FF, ``func``
     - -4.6 ps, 5 endpoints
     - met
   * - skew, registers and macros (own script)
     - 56 ps
     - 61 ps
   * - trunk shapes off M6/M7 (rule check)
     - 2,316
     - 2,227
   * - ports meeting logic without a buffer
     - 3
     - 0
   * - slew over the limit
     - 0
     - 1 pin, 320.6 ps against 320

The guides did not move the trunk. What remains off M6 and M7 is mostly short M5 jogs with their V5 vias between
M6 tracks, such as ``clknet_0_assembly.gen_buffer[3].entry_clock`` on M5 from y = 11.204 to 11.356 um. M6 runs
only horizontally, so the detailed router steps between its tracks on the layer below, outside the guides. Keeping
those steps on M7 needs a routing rule that the flow does not have yet, and is the next work on the trunk.

The worst setup path is the same as in r1, from ``lookup.compare_copy[1].address[25]`` to
``lookup.hit_primitive_base[8]`` behind ``lookup.hit_gate``, whose clock arrives about 80 ps before the launching
flop's at sign-off's derated edges.

In shift the first SDC correction timed ``core_rst_n`` as a tester input at 4 ns against ``core_clk``. Sign-off then
bounded its paths into the ring domain by the 943 ps clock-to-clock limit (-3.5 ns recovery and setup at the ring
reset synchroniser). The constraint was corrected again: ``core_rst_n`` keeps its 943 ps bound in every mode, and
only its four gate paths to ``req_ready``, ``fill_ready``, ``miss_valid`` and ``tri_valid`` are not timed in shift.
The timing group was run again on the same database with that SDC (below).

Sign-off
--------

The full run on r2 took 983 s at ten cores and ended in SIGNOFF FAIL: 25 checks passed (among them DRC with 0
violations and 54,111 stock markers, LVS, crossings with the new entries, gate-level simulation of every bench run
on the final netlist, power at 85.7 mW and IR drop 2.60%), ``electrical`` failed on one pin at 320.6 ps of slew
against 320 ps, and ``slack`` was open on the pending row. With the corrected shift constraints and that pin added
to the pending list, the timing group alone (``--only timing``, 607 s) ended in SIGNOFF PARTIAL with only
``setup/func/SS`` at -19 ps (11 endpoints) and the slew pin open, and every shift-mode check met:

.. list-table::
   :header-rows: 1

   * - worst slack (ps)
     - SS
     - TT
     - FF
   * - setup, ``func``
     - -19.4
     - +140.5
     - +203.5
   * - hold, ``func``
     - +17.6
     - +17.1
     - +1.4
   * - setup, ``shift``
     - +695.2
     - +782.0
     - +827.8
   * - hold, ``shift``
     - +7.6
     - +12.0
     - +1.4

The project's scripts on r2: skew 61 ps over registers and macros (pass), macros between 7 ps late and 24 ps early
(pass), 476 macro inputs behind more than one hold buffer (up to 5, missed), SLVT 0%, outline 2:1 on the 0.256 um
grid at 51.92% starting utilization, scan shift through all 17 chains without delays and with SDF delays at FF and
SS (pass), four-state reset on the final netlist (pass), rule check 2,227 / 0 / 0 / 0 (trunk, padding, reserved
tracks, abstract).

Not run: an ECO on the routed database for the last setup paths, the slew pin and the macro-input hold buffers,
which is the next work with the trunk jogs.
