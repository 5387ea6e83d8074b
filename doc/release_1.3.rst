Release 1.3
===========

Release 1.3 of Coppersmith-GLC is commit df9490d, tagged ``v1.3``. It is the block's first functional change made
in metal only: ``counter_enable`` at 0 now also holds ``DECODE_CYCLES``. The base layers are release 1.2's
(``v1.2``, b829706, ``doc/release_1.2.rst``), rebuilt from release 1.2's RTL by the same stages and settings and
shown equal to it; the change is made in spare cells on M1 to M6 and the vias between them. The outline, the pin
shapes and the pin order are unchanged.

The change and why
------------------

Up to release 1.2, ``counter_enable`` at 0 stopped the four counters while ``DECODE_CYCLES`` went on updating.
Software that clears the enable to read a consistent set of measurements found one of the five registers still
moving. Now (interface, Ring node, Registers):

* a decode window counts when ``counter_enable``, as the core domain sees it, is 1 in the cycle after the
  window's last vertex-store write, in which its span reaches the ring node; ``DECODE_CYCLES`` then takes the
  span if it is larger;
* a window that ends while the enable is 0 never counts, also not after the enable returns to 1;
* at the edges of the enables' bound (8 ``core_clk`` plus 3 ``ring_clk`` cycles after the ring edge ``T`` that
  answers the write to ``CONTROL``): a window that ends before ``T`` counts as the old value says, one that ends
  after the bound counts as the new value says, and one that ends between may count either way.

The register's reset, width, read path, snapshot, and its behaviour with the enable at 1 are unchanged. The RTL
change (``rtl/``; ``eco/decode_hold/rtl.patch`` from ``base/rtl``) is the update term ``counter_enable &&
decode_done && decode_span > count`` and the ring node's new input ``decode_done``, the decoder's ``done_valid``.
The enable alone would not do: the decoder holds the span of its last window, so a window that ended with the
enable at 0 would count as soon as the enable returned.

Verification of the function:

* The top-level bench's ``decode_hold`` test (run in the ``decode_edge`` run, so that the bench keeps 12 runs):
  after a core reset it clears the enable, decodes a block and reads 0, sets the enable and reads 0 again, decodes
  another block and reads 8. On release 1.2's RTL the bench fails in that run and no other (``DECODE_CYCLES moved
  from 0 to 8 on a decode with counter_enable low``; ``make bench-base-rtl``); on ``rtl/`` it passes (16 of 16
  items). The goals hold: 1000 triangles per 1000 cycles, hit latency 6, decode window 8.
* ``make term-mutants``: six mutants of the new term (the enable or ``decode_done`` dropped, inverted or ORed in)
  each fail the test; in CI, with ``make term-mutants-cases`` showing the check fail on a list whose mutant
  changes nothing.
* The reference model (``decode_cycles``, ``Cache(lanes=...)``) and the ring node's unit bench follow the rule.

How it was made
---------------

* **Base.** The flow builds the base layers from ``base/rtl`` (release 1.2's RTL, kept beside ``rtl/``), and the
  ECO stage first runs ``make base-check``: the SHA-256 of every file that a base stage reads, the thread count
  (10) and the excluded cells, the OpenROAD and Yosys versions, and the base's final database (as the DEF that
  OpenDB writes from it), netlist and GDS (dates zeroed), against ``base/v1_2.manifest`` written from the v1.2
  tag and run r16. A base that differs stops the stage. A clean build of the v1.2 tag in another folder (run r17)
  passed it; its ``.odb`` bytes differ from r16's in the order of pin access data, which is why the database is
  compared as DEF (``runs/r19_release_1_3.rst``).
* **Timing point.** The register's cone was read at SS on r16 before choosing. The term goes in after the
  compare, where the cone has room for x1 spares: the keep select of bits 0 to 3 (``_35112_``, the compare
  chain's last MAJ, +501.8 ps) becomes ``keep | !(counter_enable & decode_done)`` in an AO22 used as an OR2, and
  bit 4's ``!span_4`` input becomes ``!(span_4 & counter_enable & decode_done)`` in a NAND2 with an inverter
  (+262.4 ps, the worst path being the reset's). At the compare's inputs the term would take five gates and at
  the D pins five multiplexers. After the change (r19): through the keep select +447.9 ps (from +501.8),
  through the new AO22 +399.1 ps, into bit 4 through the new NAND2 +533.2 ps; hold at FF through them +83.9 and
  +38.5 ps.
* **Spares used** (``eco/spares_used.txt``): ``spare_53_nor2``, ``_inv0``, ``_inv1``, ``_ao22``, ``_nand2``
  (module 53, among the ring node's registers) and ``spare_16_buf`` beside ``decoder.done_valid``. No flop, so
  no chain and no clock sink changes.
* **Attempts.** The first (run r18) read ``done_valid``'s ``QN`` at the ring node: 115 um more wire on a net that
  feeds the lookup's critical paths, and the stage's own timing stopped it at -65.9 ps at SS. The second buffers
  ``decode_done`` through module 16's buffer beside the register and closed; it is the released change.
* **Nets rerouted:** 12 (six new, four existing signal nets that gained or lost pins, two tie nets); every other
  net, the 220 trunk nets and both supplies unchanged, fill identical (wiring comparison PASS). Altered wiring
  lies on M1 to M6 and VIA12 to VIA56 (``make eco-layers``).
* **Change file.** Written by ``eco/decode_hold/map.py`` from the base and the synthesised new RTL; it names the
  base by its DEF digest and each moved pin of a base cell by the net it leaves, and the ECO stage checks both.

Figures against 1.2
-------------------

From the release run r19 (``runs/r19_release_1_3.rst``), sign-off on the extracted changed layout, against
release 1.2 (run r16):

=====================  ================================  ================================
figure                 1.3 (r19)                         1.2 (r16)
=====================  ================================  ================================
setup ``func``         SS +16.7, TT +152.4, FF +206.2    SS +16.7, TT +152.2, FF +206.2
setup ``shift``        SS +715.3, TT +791.7, FF +835.9   SS +715.3, TT +791.7, FF +835.9
hold ``func``          SS +33.4, TT +21.1, FF +8.6       SS +33.4, TT +21.1, FF +8.6
hold ``shift``         SS +25.4, TT +21.1, FF +8.6       SS +25.4, TT +21.1, FF +8.6
core skew              66.3 ps                           66.3 ps
IR drop                VDD 2.38%, VSS 2.60%              VDD 2.38%, VSS 2.60%
utilization routed     54.18%                            54.18%
wire                   560,209 um                        560,069 um
power                  85.21 mW                          85.21 mW
rule check             0 / 0 / 0 / 0                     0 / 0 / 0 / 0
trunk joins            113 allowed, 0 not allowed        113 allowed, 0 not allowed
=====================  ================================  ================================

Every hold figure is at least +6 ps in both modes at every corner. Router 0 violations, DRC nothing beyond the
53,262 stock markers, LVS clean.

How it was built
----------------

Run r19: one ``make signoff NUM_CORES=10 SIGNOFF_ARGS=--record`` on a clean clone of df9490d, start to end
without a stop or a change, exit status 0 (8,587 s); it built the base, the change, the views and ran sign-off
(``SIGNOFF PASS glc-eco-decode-hold: 30 passed``) and every project check. ``signoff run
signoff/glc_eco_decode_hold.toml --release`` on that build: **SIGNOFF PASS glc-eco-decode-hold: 31 passed; not
applicable: antenna, levels, faults**, ``release`` true. ``.ci/run`` with an empty HOME passed on a clean clone of
df9490d before the tag was set. The development runs r17 (the base rebuilt from ``v1.2``) and r18 (the change on
r16's base, two attempts) came before it and were not carried into it.

Guards added
------------

* The ECO stage stops on a change file for another base, a pin that is not on its stated net, a spare recorded
  for another released change, a used spare input left on the tie without a ``tie`` line, a used spare flop
  without its scan lines, and on its own timing (setup under 0 at SS, hold under +6 ps at any corner, either
  mode). ``make eco-change-cases`` (13 bad change files) and ``make eco-timing-cases`` (a slowed SPEF, a
  missing database) show each failing.
* The chain checks and CI's placement check call a spare flop unused only when every input is tied and its
  ``QN`` drives nothing; ``make ci-check-cases`` shows CI's clock-pin test failing on a used spare flop with a
  tied clock and on an unclocked register (in CI).
* ``make signoff`` builds the change as part of the release and runs the project's checks on the changed layout,
  the spare check with the record of used spares, and the abstract against release 1.2's.

Design review rows closed
-------------------------

E4 (scan and reset on an ECO, the chain checks, ``make signoff`` building the ECO), E8 (a core-domain change, made
and timed), E9 (the stage stops on its own timing), E11 (the change's own test in the released bench) and E12 (the
base hash, ``from`` nets and the record of used spares) are done for this release (``doc/design_review.rst``).

What is open
------------

* **ECOs don't stack.** The ECO stage starts every change from the base's final database, so a second released
  change is made as one change file and one patch that hold both. The trial (``tests/cases/eco_trial``) still
  applies to the base but not on top of this release.
* **Spares.** Modules serve single-bit control fixes; a select across a bus is not covered. A core-domain fix on a
  net that feeds critical paths needs a module buffer beside its driver, as this one did; nothing picks that
  buffer automatically but this change's ``map.py``.
* **Base RTL as a copy.** ``base/rtl`` is a full copy of release 1.2's RTL (the ``duplicates`` tool lists it);
  it could be derived from ``rtl/`` by reversing ``eco/decode_hold/rtl.patch``. Kept as a copy so that the base's
  stage inputs are plain files that the manifest compares.
* **Base identity.** ``.odb`` files of two builds differ in the order of pin access data, so the base is compared
  as DEF, netlist and GDS with zeroed dates; a difference that a DEF does not hold would not be seen.
* **Stage timing against sign-off.** The ECO stage's own hold in ``shift`` reads +28.7 ps at SS and +7.3 ps at FF
  on the base where sign-off reads +25.4 and +8.6 ps (another port and case setup); sign-off is the judge.
* Still open from release 1.2: "M6 and M7 only" read strictly would count the 113 shared via stack regions of the
  trunk; the fakeram views are typical only; flat top timing was not run; design review rows E15, E17 and E18.
* ``duplicates``: the guarded child-process runner is repeated in ``rule_check.py``, ``spare_check.py`` and
  ``eco_wiring_compare.py``; ``base_check.py`` and ``eco_map.py`` each hash a file (six lines).
* No ``tool:`` rows exist, so none were retried; ``signoff/pending`` is empty.
