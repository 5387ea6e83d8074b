Release 1.0
===========

Release 1.0 of Coppersmith-GLC is commit ee821da, tagged ``v1.0``.

What it holds
-------------

* The RTL of commit e52d668 (frozen), with ``LANES`` = 2.
* The flow (``make signoff``) that builds the block to GDS in ASAP7 at 943 ps: the designed core clock tree, the
  repairs to margin at the tree and at global route, the flow's detailed route, and the repair after routing that
  swaps threshold flavours only and keeps the router's wires (``make eco``, ``make ends``).
* The hand-off views in ``views/`` (LEF abstract, Liberty at SS, FF and TT, pin order, rule-check report), named
  under ``[[rebuilt]]`` in ``signoff/glc.toml``, and the integration notes (``doc/integration.rst``).
* The records of every run in ``runs/``; the release run is run r8 (``runs/r8_route_stage.rst``).

How it was built
----------------

Run r8 is ``make signoff NUM_CORES=12`` from a clean checkout of commit f682932. Its sign-off found faults of the
stages after routing; their fixes (4f1a041 to e87c951) were pulled into the same clone and ``make signoff`` ran
again there from the repair stage on. Each stage hashes the content of its inputs, so the stages through the route
did not run again: the routed block is f682932's route, and the repair and final stages and the views are the flow
of e87c951, which later commits change only in documents, records, views and ``runs/signoff.csv``. The release run
is ``signoff run signoff/glc.toml --release`` on that build with commit ee821da checked out, after a
``signoff run --record`` on the same build (d91eebd) that ended SIGNOFF PASS with 29 checks passed and wrote
``runs/signoff.csv``. The one-command rebuild of ee821da from a clean checkout was not run in full: its stages match
r8's stage by stage, but no single ``make signoff`` took a clean checkout of it to the end.

Verdict
-------

SIGNOFF PASS: ``signoff run signoff/glc.toml --release`` at ee821da ended ``SIGNOFF PASS glc: 30 passed; not applicable: frozen, antenna, levels, faults`` (release bars in force, nothing open under sign-off). The project's own rule check still reads 638 trunk shapes off M6/M7 (below, What is open), and that miss is part of this release.

Figures of the release run
--------------------------

Sign-off on the extracted layout (``signoff run``), and the project's scripts on the final database.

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
* Tree: 378 clock buffers, 220 trunk nets, 1,157 leaf drivers (928 cloned clock gates).
* Static IR drop: VDD 2.38%, VSS 2.60% (limit 3% per rail).
* Routing: 0 router violations; DRC: 0 violations beyond the 53185 markers of rules that stock blocks break too (the
  deck ran on 90 of the die's 450 windows); LVS clean.
* 48301 placed cells, 7561 um2 of cells, die 292.864 x 146.432 um, utilization 51.92% at floorplan and 53.65% routed;
  SLVT 0%; power 85.3 mW at TT, leakage 1.71 mW.
* Rule check: trunk shapes off M6/M7 638, padding 0, reserved tracks 0, abstract 0.
* Scan shift of the 17 chains on the final netlist, without delays and with SDF at FF and SS, and the four-state reset
  check of the final netlist pass; the spine check on the abstract passes.

What is open
------------

* The trunk rule: 638 trunk shapes off M6/M7 among the 220 trunk nets (``signoff/pending``, row ``rule_check``); the
  router steps onto M5 and below between M6 tracks. Four attempts are recorded; padding, reserved tracks and the
  abstract read 0. The rule check is the project's own, so sign-off's verdict does not cover it, and the block is
  released with this miss stated.
* ``tag_ram[1]`` lands 0.7 ps inside the edge of its 30 ps macro clock window: it shares a group buffer with
  ``encoded_bank[1]``.
* The fakeram views are typical only, so all timing figures are estimates.
* The ray core has not been timed with the models; the spine was checked across two instances, not 96.
