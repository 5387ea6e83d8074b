r9 and r10: one ``make signoff`` from a clean checkout, and release 1.0.1
=========================================================================

Release 1.0 (run r8) was built in two steps: ``make signoff`` from a clean checkout of f682932, then the fixes of
the stages after routing pulled into the same clone and ``make signoff`` run again there. Runs r9 and r10 take one
clean checkout each through ``make signoff NUM_CORES=12`` in a clone of its own, with the locked limits beside it.

Run r9 (56d2f84)
----------------

A clean checkout of 56d2f84, whose flow is e87c951's. The stages through ``ends`` ran as in r8: the synthesis,
placement and tree databases were equal to r8's byte for byte (``3_place.odb``, ``4_cts.odb``), the global-route and
route logs equal to r8's but for the checkout's path, and the route ended with the same 0 violations, 560,953 um of
wire and 592,268 vias after the same eight passes. The final stage then stopped::

    read_sdc .../results/asap7/glc/base/5_route.sdc
    [ERROR STA-0340] cannot open '.../results/asap7/glc/base/5_route.sdc'.
    Error: density_fill.tcl, 3 STA-0340

The flow's fill step reads ``5_route.sdc``. Until e87c951 the repair stage wrote it with its database; since the
repair stage writes no database, nothing wrote it, and r8's build still held the file from f682932's repair stage,
which hid the fault. The fix (3f561d1): the ``ends`` stage also runs the flow's own ``do-5_route.sdc``, which copies
the global-route stage's SDC; the threshold swaps and port-net names change no constraint. Pulled into r9's clone,
``make signoff`` ran again from ``ends`` on, and its ``signoff run`` ended::

    SIGNOFF PASS glc: 30 passed; not applicable: frozen, antenna, levels, faults

with every figure of its report equal to r8's record (``runs/signoff.csv``). r9 is therefore not a one-command run
either; it found the fault.

Run r10 (3f561d1)
-----------------

A clean checkout of 3f561d1 in a clone of its own, ``make signoff NUM_CORES=12``, with no edit or pull in the clone.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - what it read
   * - synth, floorplan, global place, place
     - 215, 121, 403, 122
     -
   * - cts
     - 689
     -
   * - grt
     - 935
     -
   * - route
     - 3,587
     - 0 violations after eight passes (19,969, 2,927, 2,235, 53, 9, 8, 8, 0); 560,953 um of wire, 592,268 vias,
       as r8 and r9
   * - eco, ends, final
     - 135, 3, 278
     - no threshold swap (all setup above the 10 ps margin)

The views followed (about 11 minutes), then the ``signoff run`` of ``make signoff`` and the project's scripts. The
command as a whole ended with status 2 for one reason only, the rule check's trunk count (``rule-check`` exit 1,
listed in ``signoff/pending``); every other target of it passed. Started at 01:20 and ended at 04:09 UTC, with run
r9's final stages and sign-off beside it until 02:29; the release run, started at 03:42 beside the
project's scripts, ended at 04:05.

Sign-off
--------

``make signoff``'s own ``signoff run``::

    SIGNOFF PASS glc: 30 passed; not applicable: frozen, antenna, levels, faults

Its 103 figures equal those of r9's sign-off, and the recorded ones equal ``runs/signoff.csv`` (run r8's record),
but for the simulator's own run time. The release run, ``signoff run signoff/glc.toml --release --out
build/signoff/release`` on the same build with 3f561d1 checked out, ended the same with the report's ``release``
true. This is release 1.0.1 (``doc/release_1.0.1.rst``).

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
     - +13.1
     - +145.8
     - +199.8
     - +33.6
     - +22.1
     - +5.6
   * - ``shift``
     - +716.8
     - +792.7
     - +836.7
     - +6.1
     - +11.3
     - +5.6

Clock arrival at SS 244.8 ps (sign-off's mean), clock slew 51.6 ps at worst, port skew 25.7 ps; IR drop VDD 2.38%,
VSS 2.60%; 0 router violations, DRC 0 beyond the 53,185 stock markers (90 of 450 windows), LVS clean; 48,301 placed
cells, 7,561 um2 of cells; power 85.3 mW at TT (leakage 1.71 mW). The worst paths (``r10_worst_setup.txt``,
``r10_worst_hold.txt``, excerpts of the release run's reports) are r8's, line for line.

Project scripts
---------------

- Skew: 61.3 ps over 9,513 registers and macros at SS (limit 80, pass), clock pins 215.1 to 276.4 ps; every macro
  0.7 to 27.7 ps ahead of its feeders (``tag_ram[1]`` 0.7 ps); no macro input behind more than one hold cell.
- SLVT share 0.00%; outline 292.864 x 146.432 um, 51.92% at floorplan and 53.65% routed (pass).
- Rule check: trunk 638 among 220 trunk nets, padding 0, reserved tracks 0, abstract 0 (fail, pending).
  ``make trunk-breakdown`` on the final database (``r10_trunk_breakdown.txt``): all 638 within 5 um of a pin of
  their net, 437 within 1 um; 304 M3, 123 M4, 39 M2 and 56 M5 segments, 116 vias.
- Scan shift: 17 chains, 3 runs (no delays, SDF at FF and SS), 4,482 ``scan_out`` cycles compared (pass). Four-state
  reset on the RTL and the final netlist (pass). Spine check on r10's abstract (pass).
- Model comparison at SS and FF: the same report as r8's and r9's, byte for byte.
- Views: the LEF, pin order and rule-check report equal those in ``views/`` byte for byte; the Liberty models differ
  in 4 lines each, by at most 0.0011 ps, and ``rebuilt`` passed.
- Pictures: ``r10_routed.png`` (GDS without the supply network) and ``r10_trunk.png`` (the core_clk trunk).
