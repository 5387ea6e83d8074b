Release 1.0.1
=============

Release 1.0.1 of Coppersmith-GLC is commit 3f561d1, tagged ``v1.0.1``. It holds the design of release 1.0
(``v1.0``, ee821da, ``doc/release_1.0.rst``), now built by one ``make signoff`` from a clean checkout.

What it holds
-------------

* The RTL of commit e52d668 (frozen), with ``LANES`` = 2, as in release 1.0.
* The flow of release 1.0 with one fix: the ``ends`` stage also writes ``5_route.sdc`` by the flow's own copy step
  (``do-5_route.sdc``, the global-route stage's SDC), which the final stage reads. Release 1.0's flow left the file
  unwritten once the repair stage stopped writing a database, and only a build that still held it from an earlier
  flow could finish (run r9 stopped there).
* The hand-off views in ``views/`` as in release 1.0 (LEF abstract, Liberty at SS, FF and TT, pin order, rule-check
  report), named under ``[[rebuilt]]``. The release run's build gave the same LEF, pin order and rule-check report
  byte for byte, and Liberty models that differ in 4 lines each by at most 0.0011 ps; sign-off's ``rebuilt`` check
  passed on them.
* The integration notes (``doc/integration.rst``) and the records in ``runs/``; the release run is run r10
  (``runs/r10_clean_checkout.rst``).

How it was built
----------------

Run r10 is ``make signoff NUM_CORES=12`` from a clean checkout of 3f561d1 in a clone of its own, with the locked
limits beside it and no edit or pull in the clone. It ran every stage from synthesis to GDS, the views, a full
``signoff run`` and the project's scripts in that one command (about 3 h 15 min). The release run is
``signoff run signoff/glc.toml --release`` on that build, with 3f561d1 checked out. ``runs/signoff.csv`` is the
record of run r8, whose figures r10's ``signoff run`` reproduced (every figure but the simulator's own run time).

Verdict
-------

SIGNOFF PASS: ``signoff run signoff/glc.toml --release`` at 3f561d1 on run r10's build ended ``SIGNOFF PASS glc:
30 passed; not applicable: frozen, antenna, levels, faults`` with the release bars in force (the report's
``release`` true), and r10's own ``signoff run`` in ``make signoff`` ended the same.

The project's own rule check still reads 638 trunk shapes off M6/M7 (below, What is open); that miss is part of
this release, as of release 1.0.

Figures of the release run
--------------------------

Sign-off on the extracted layout (``signoff run``), and the project's scripts on the final database of r10. They
equal release 1.0's.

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

* Clock: sign-off's mean core clock arrival 244.8 ps at SS, worst clock slew 51.6 ps, port skew 25.7 ps. The skew
  script reads the register and macro clock pins from 215.1 to 276.4 ps at SS, 61.3 ps of skew (limit 80), every
  macro 0.7 to 27.7 ps ahead of its feeders (window 0 to 30), and no macro input behind more than one hold cell.
* Tree: 378 clock buffers, 220 trunk nets.
* Static IR drop: VDD 2.38%, VSS 2.60% (limit 3% per rail), both at ``tag_ram[0]``.
* Routing: 0 router violations; DRC: 0 violations beyond the 53,185 markers of rules that stock blocks break too
  (the deck ran on 90 of the die's 450 windows); LVS clean.
* 48,301 placed cells, 7,561 um2 of cells, die 292.864 x 146.432 um, utilization 51.92% at floorplan and 53.65%
  routed; SLVT 0%; power 85.3 mW at TT, leakage 1.71 mW.
* Rule check: trunk shapes off M6/M7 638, padding 0, reserved tracks 0, abstract 0.
* Scan shift of the 17 chains on the final netlist, without delays and with SDF at FF and SS (4,482 ``scan_out``
  cycles compared), and the four-state reset check of the RTL and the final netlist pass; the spine check on r10's
  abstract passes; the model comparison report at SS and FF equals r8's byte for byte.
* The worst setup path (``runs/r10_worst_setup.txt``, +13.1 ps at SS) and hold path (``runs/r10_worst_hold.txt``,
  +5.6 ps at FF) are those of release 1.0.

What is open
------------

* The trunk rule: 638 trunk shapes off M6/M7 among the 220 trunk nets (``signoff/pending``, row ``rule_check``). All
  lie within 5 um of a pin of their own net, 437 within 1 um (``make trunk-breakdown``,
  ``runs/r10_trunk_breakdown.txt``): the router leaves the trunk pins' via stacks on M2 to M4 and climbs to M6 up
  to 2 um away, or changes M6 track on M5. Four attempts are recorded; padding, reserved tracks and the abstract
  read 0. The rule check is the project's own, so sign-off's verdict does not cover it.
* ``tag_ram[1]`` lands 0.7 ps inside the edge of its 30 ps macro clock window: it shares a group buffer with
  ``encoded_bank[1]``.
* Hold at FF is +5.6 ps at worst, in ``func`` and ``shift`` alike (a scan input behind a hold buffer). Flat timing
  at a top may read hold inside a block a few ps worse than the block alone, so the top should time the block flat
  with ``glc.v`` and the SPEF before it counts on that margin. This was not run.
* The fakeram views are typical only, so all timing figures are estimates.
* The ray core has not been timed with the models; the spine was checked across two instances, not 96.
