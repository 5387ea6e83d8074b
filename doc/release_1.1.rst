Release 1.1
===========

Release 1.1 of Coppersmith-GLC is commit a186e48, tagged ``v1.1``. It is the design of release 1.0.1 (``v1.0.1``,
3f561d1, ``doc/release_1.0.1.rst``) with the clock trunk routed on M6 and M7 only, so that the product's rule check
reads zero on the signed-off routing.

What changed from 1.0.1, and why
--------------------------------

Release 1.0.1 signed off, but its rule check read 638 trunk shapes off M6/M7: routed among every other net on
guides, the router left trunk pins' via stacks on M2 to M4 and climbed to M6 up to 2 um away. Routed alone, the
trunk still left 641, so the cause lay in the router's choice between a short lower-layer join and the climb, not
in the other nets (specification, Clock trunk; ``runs/t1_trunk_trials.rst``, ``runs/t2_trunk_trials.rst``,
``runs/t2_stack_case.txt``).

* The flow has a trunk stage between the global and the detailed route (``make trunk``; 4ebb1db, with the repair
  rounds of cc2720d and the checks of 00c59af). The 220 trunk nets are routed alone on a copy of the global-route
  database. M2 to M5 are open only in the rule check's 0.5 um window round each pin, windows of one net cut at
  the midpoint except for pins under 0.3 um apart, which share one via stack region. Nets whose windows meet go
  to different rounds, each a router session of its own with earlier rounds held FIXED. The rule check then reads
  the trunk database, and each net it names is routed again alone (at most two passes, and a third read that
  says the count left). The route stage writes the trunk wiring into the block as FIXED, and the router holds it
  exactly.
* The rule check's definitions are unchanged. It gained ``--trunk-nets``, a file of every offending trunk net that
  the trunk stage reads; its report is the same.
* A new project check, ``make trunk-joins`` (ae22bce, a186e48), reads each trunk net's M1 to M5 shapes as
  connected groups. It fails on any group that joins pins of a net that do not chain under 0.3 um, and on any
  trunk net whose shapes do not join all its pins. The specification (Clock trunk, Rule check) states that the
  shared via stack region of pins under 0.3 um apart stands, and why: separate stacks for such pins found too
  little room in trials t1c and t2a. This check is run apart from ``make signoff``.
* The hand-off views in ``views/`` (LEF abstract, Liberty at SS, FF and TT, pin order, rule-check report) follow
  the new routing (a1c8761). The release run rebuilt all six byte for byte or with 0 Liberty entries differing,
  and sign-off's ``rebuilt`` check passed on them.
* The replacement order of the encoded store is checked at the ports by the collide run (0ea7055): mutants 91 and
  96, which survived in 1.0.1, are caught, and sign-off's mutant check reads 29 of 30 (control 19 of 20).
* The RTL is unchanged (e52d668, ``LANES`` = 2).

How it was built
----------------

Run r14 (``runs/r14_release_1_1.rst``) is ``make signoff NUM_CORES=10`` from a clean checkout of 00c59af in a clone
of its own, with the locked limits beside it, in one command (2 h 4 min). The commits after it up to a186e48 touch
no input of a flow stage; after a fast-forward to a186e48, ``make final`` found every stage's inputs unchanged. The
release run is ``signoff run signoff/glc.toml --release --out build/signoff/release`` on that build with a186e48
checked out. The trunk stage's database is byte for byte that of run r13b, whose views were committed before the
run.

Verdict
-------

**SIGNOFF PASS**: the release run ended ``SIGNOFF PASS glc: 30 passed; not applicable: frozen, antenna, levels,
faults`` with the release bars in force (the report's ``release`` true), and r14's own ``signoff run`` ended the
same. The project's scripts in ``make signoff`` passed (its log holds no make error; the exit status itself was not kept), and the rule check reads
**trunk 0, padding 0, reserved tracks 0, abstract 0**.

Figures of the release run
--------------------------

Sign-off on the extracted layout, and the project's scripts on r14's final database.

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

* Clock: sign-off's mean core clock arrival 246.9 ps at SS, worst clock slew 51.2 ps, port skew 25.1 ps. The skew
  script reads the register and macro clock pins from 217.8 to 279.6 ps at SS, 61.7 ps of skew (limit 80), every
  macro 2.0 to 25.0 ps ahead of its feeders (window 0 to 30), and no macro input behind more than one hold cell.
* Tree: 378 clock buffers, 220 trunk nets.
* Static IR drop: VDD 2.38%, VSS 2.60% (limit 3% per rail), both at ``tag_ram[0]``.
* Routing: 0 router violations, 559,543 um of wire, 577,563 vias; DRC: 0 violations beyond the 52,725 markers of
  rules that stock blocks break too; LVS clean.
* 48,301 placed cells, 7,561 um2 of cells, die 292.864 x 146.432 um, utilization 51.92% at floorplan and 53.65%
  routed; SLVT 0%; power 85.30 mW at TT, leakage 1.71 mW.
* Rule check: trunk 0, padding 0, reserved tracks 0, abstract 0 (``runs/r14_trunk_breakdown.txt``). Trunk joins:
  104 shared via stack regions, 0 joins not allowed, 220 of 220 trunk nets connected (``runs/r14_trunk_joins.txt``).
* Scan shift of the 17 chains on the final netlist, without delays and with SDF at FF and SS (4,482 ``scan_out``
  cycles compared), and the four-state reset check of the RTL and the final netlist pass; the spine check on the
  abstract passes; the model comparison ran at SS and FF.

Against release 1.0.1 (run r10): setup at SS +14.8 against +13.1 ps; hold in ``shift`` at SS +1.7 against +6.1 ps,
now the tightest hold figure of the block; hold at FF +8.6 against +5.6 ps; skew 61.7 against 61.3 ps; mean arrival
246.9 against 244.8 ps; 1,410 um less wire and 14,705 fewer vias. The clock figures for integration
(``doc/integration.rst``) are those of this routing.

What is open
------------

* The shared via stack regions. 104 groups of M1 to M5 shapes join two or more pins of one trunk net, all between
  pins chained under 0.3 um, the longest 2.3 um end to end across a chain of such pins. The specification allows
  them, and the rule check and the trunk-joins check pass them. Read strictly, "route on M6 and M7 only" would
  count them, and the requirements do not settle it.
* Hold in ``shift`` at SS is +1.7 ps, on the path from ``scan_in[14]`` (at the shift budget's 0 ps minimum input
  delay from the port registers' clock) to the first flop of its chain, whose clock arrives 66 ps after that
  reference; at TT the same path reads +7.6 ps. The worst hold between registers is +8.6 ps (``func`` and ``shift``
  at FF). The last hold repair runs with the global route, before the trunk stage changes the clock wiring (design
  review T6); timing the trunk's extracted wiring after the stage, or routing the trunk before the repair, is not
  yet tried. A tester or top that drives ``scan_in[14]`` must keep its hold at that port.
* The trunk stage takes about 43 minutes at 10 threads, and its stamp holds ``NUM_CORES`` and the checkout's path,
  so either reruns the flow from synthesis (design review T10).
* The trunk-joins check is not part of ``make signoff``; it was run on r14's database at a186e48.
* ``tag_ram[1]`` lands 2.0 ps inside the edge of its 30 ps macro clock window.
* Flat timing at a top may read hold inside a block a few ps worse than the block alone, so the top should time the
  block flat with ``glc.v`` and the SPEF before it counts on the margin. This was not run.
* The fakeram views are typical only, so all timing figures are estimates.
* The ray core has not been timed with the models; the spine was checked across two instances, not 96.
