Verification plan
=================

The specification and a reference model come before the RTL. The request, miss,
fill and flush protocol is model-checked while the RTL is written. The self-checking
top-level testbench is written from the specification by an engineer other than the
RTL's author, and the sign-off command judges the RTL, the netlists and the layout.
The project's scripts cover what the command does not measure. A check that
cannot run fails, and each check that the project writes is seen to fail once on a
bad input.

Reference model
---------------

``model/glc_model.py`` is a transaction-level model, bit exact for the decode. It
rebuilds each vertex component in exact integer and rational arithmetic with one
rounding to nearest even, decodes the index triples, and gives the beats of a request.
Its cache model holds the 32 decoded slots, the two-way encoded store, up to four
misses, the flush and the four counters, with the replacement rules of the
specification. Where timing decides an outcome, such as which request finds a block
decoded, the caller gives the order of events. The model uses only the Python
standard library.

``tests/test_model.py`` checks the model against cases worked by hand from the
specification, against properties (d = 0 returns the anchor bit for bit, sign
symmetry, monotonicity in d) and on a worked index decode. It runs with
``make model-test``. ``scripts/gen_fp_cases.py`` writes the floating-point cases that
the bench reads (``tests/cases/fp_cases.hex``), and ``scripts/gen_block_cases.py``
writes whole blocks with their expected triangles.

Protocol models
---------------

Two Murphi models check the protocol at the smallest size at which requests collide.
One holds the messages between the units, where a message that a state does not
expect is an error. The other follows the lookup pipeline cycle by cycle with all its
tables. They check ownership, data, order and deadlock, and run with ``make model``
outside CI. Their contents, sizes, what they leave out and what they found are given
in the protocol models chapter. Each counterexample becomes a bench scenario, written
as a sequence of port events in ``tests/cases/``.

The lookup model follows the retimed lookup of the RTL frozen at e52d668: the
registered tag compare, the way decided a cycle later, the slot, tag and set state
written a cycle after their decisions with each write forwarded, and the registered
victim candidates with their stand-in. It runs at two sizes, three requests with four
slots and one miss register, and two requests with three slots and two miss
registers. ``make model`` at commit c1fd2a0 passed both models at both sizes
(1,116,584 states for the messages model, 1,772,556 and 78,863 for the lookup model),
and each of the twelve planted variants failed with its expected message. The lookup
model found no counterexample in the retimed RTL, so no new bench scenario came from
it. It leaves out flush, a second set, the store windows and the order of slot
replacement, as the protocol models chapter lists.

Testbench
---------

The testbench (``tb/glc_tb.sv`` with its L1 model, ring master and package) drives the
ports only and never looks inside the design. It holds an L1 model that answers
misses after random delays and out of order, a traversal driver with random gaps and
unique tags among outstanding requests, ``tri_ready`` and ``miss_ready``
backpressure, a ring master, and a scoreboard with its own reference of the decode in
integer arithmetic. It checks each beat (tag, order within the request, primitive
ID, vertices, ``tri_last`` and ``tri_none``), that each request gets exactly one
response and nothing is returned twice, that misses carry the addresses of requested
blocks with at most four outstanding under distinct ids, and that counters read over
the ring agree with what the bench saw. Each run has a watchdog and ends in
``BENCH PASS`` or ``BENCH FAIL`` with the reason. The sign-off command builds it with
Verilator once per run, with the project's overwrite models of the macros and the
clock gate model.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - run
     - what it shows
     - review rows
   * - ``workload``
     - Warms the store with misses, then runs a phase of hits. It prints the figures
       ``hit_triangles_per_kcycle`` (1000), ``hit_latency_cycles`` (6 at most),
       ``decode_cycles`` (8 with two lanes) and ``hit_latency_decode_cycles`` (18 at
       most), and gives the activity for power.
     - R5, R11, R12
   * - ``random``
     - Random traffic on two or three seeds, with backpressure on ``tri_ready`` and
       ``miss_ready`` and fills delayed and out of order.
     -
   * - ``collide``
     - Opens with the replacement order of both stores, with requests one at a time
       (``+test=lru`` runs this part alone). In each of the 64 sets two blocks fill
       both ways, the first is used again as an encoded hit, and a third block misses.
       The first block must then not miss, and the second must miss. The same follows
       with the second block kept against a fourth. Each miss into a full set is
       followed at once by a request to the block that it must keep, so every set
       holds the same order whenever a way is chosen. A bench model of both orders
       predicts each miss, and the counters read over the ring after each phase show
       which requests reached the encoded store. Last, 33 blocks show that the
       decoded store keeps the 32 used last. Then many requests to one block, three
       blocks in one set with the decoder busy among them, and slot reuse. Requests
       to 40 blocks one at a time find some only in the encoded store, and the run
       prints ``encoded_hit_latency_cycles`` (28 at most with two lanes).
     - R1
   * - ``decode_edge``
     - A hit issued in each cycle around the start of a decode window. Then the
       ``decode_hold`` test (release 1.3; interface, Ring node, Registers): after a core
       reset, ``counter_enable`` cleared, a block decoded and ``DECODE_CYCLES`` still 0,
       the enable set and the register still 0 with no decode since, another block
       decoded and the register 8. Release 1.2's RTL failed it (run at release 1.3,
       commit df9490d), and six mutants of the new term fail it (``make term-mutants``, in CI).
     - R4, R5
   * - ``flush``
     - A flush in traffic, and requests after its completion miss.
     -
   * - ``core_reset``
     - A core reset alone in traffic with a miss outstanding and a request to that
       block after it, a counter read in the first ring cycle after the reset, a short
       reset during a snapshot, a flush written just after a reset, and a request in
       the first cycle after the reset ends. It runs with ``+seed=12``, where one
       reset falls at a port sample (see below).
     - R2, R6, S3, S4
   * - ``ring_reset``
     - A ring reset alone in traffic, a packet in the first ring cycle after the
       release, and the core running on.
     - R3
   * - ``ring``
     - Every register, forwarding of other nodes' packets and of responses, and
       unknown registers.
     -
   * - ``fp``
     - The floating-point cases: E = 0 and 255, denormal anchors and results,
       infinities, NaN, zero sums, rounding ties and overflow, checked against the
       generated cases and the bench's reference.
     -

The goals held by the sign-off command are ``hit_triangles_per_kcycle`` of at least
1000 and ``hit_latency_cycles`` of at most 6. The bench is shown once to fail on a
design that returns a wrong vertex.

The command allows twelve runs, so the replacement order is part of ``collide`` and
not a run of its own. It takes 29,186 core cycles, and run alone with ``+test=lru``
it took 0.52 s. In the sign-off runs on 0d2fc6f and 0ea7055 (see Mutants and coverage) the
``collide`` run took 1.49 s with it and 0.83 s without, against the 5 s budget of a
run.

Each run takes its seed from ``+seed=N`` (1 when none is given), which sets the
random streams, the ring clock's offset and the node number.

Flush and counter bench
-----------------------

``tb/unit/glc_flush_count_tb.sv`` is a second bench of the top with its own L1 model
and ring driver. It checks every beat against the block contents that L1 held, and
the counters against the exact steps that the interface gives. Its four runs are an
``[[extra_bench]]`` of the sign-off configuration, so the coverage and mutants checks
run them and CI with them. The ``bench`` check and a ``--release`` run do not.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it shows
   * - ``flush_join``, also with ``+seed=2``
     - Twelve steps, each with a request to block Z in flight when ``FLUSH`` is
       written. A request to a cold block X is offered as soon as ``req_ready`` falls.
       When X's fill completes, L1 gives X new contents and ``FLUSH`` is written again
       at the next ring edge, up to 1.9 ns after it. Once ``FLUSH`` reads 0, X and Z
       must miss and return the new contents. Each step delays Z's fill by one more
       core cycle, so the drop falls at many phases of ``ring_clk``. The run also
       holds the two bounds of Interface, Enables and flush: no request is accepted
       while ``FLUSH`` reads 1 after ``req_ready`` falls, and ``req_ready`` is high
       within 4 ``core_clk`` cycles of the last ring edge at which ``FLUSH`` reads 1.
   * - ``count_adjacent``
     - Block X valid in the encoded store and in no slot, a request A to X and a
       request B to X 1, 2, 3, 4 and 8 cycles later. ``ENCODED_HITS`` and
       ``DECODED_HITS`` must each grow by 1 and ``L1_MISSES`` by 0.
   * - ``count_retry``
     - A request M to a cold block of another set, A to X 1 to 5 cycles later, so that
       A's tag read meets M's tag write and is retried, and B to X 1 or 2 cycles after
       A, and (3, 6) and (3, 7). All three counters must grow by 1.

On the RTL before the flush and counter repairs (5ac5959's parent) all four runs
fail. ``flush_join`` accepts a request after ``req_ready`` has fallen while ``FLUSH``
still reads 1, and in steps 2, 3, 7 and 8 of the first seed the second write is
joined and X returns its old contents. ``count_adjacent`` reads ``DECODED_HITS`` +0
for B 1 or 2 cycles after A, and ``count_retry`` +0 in all 12 cases. On 5ac5959 all
four pass, ``flush_join`` also for seeds 1 to 24 and the counter runs for seeds 1 to 5.
The second ``FLUSH`` write counts as joined when ``FLUSH`` reads 0 one ring cycle after
it, since the bench cannot see inside the design, and the sweep does not reach drops
between 4.0 and 5.0 ns after a ring edge.

Core reset at a port sample
---------------------------

The bench samples the ports 50 ps before each rising edge of ``core_clk``. Its tests
lower ``core_rst_n`` at times taken from the ring clock or from a fraction of the
core period, so a fall can land exactly on a sample. In ``core_reset`` with
``+seed=12`` one fall lands on the sample at 3147.213 ns, and the bench as it was
before commit 26df7b7 reported:

::

  ERROR core cycle 3337: req_ready high while core_rst_n is low
  ERROR core cycle 3337: fill_ready high while core_rst_n is low
  BENCH FAIL: 2 errors, first: req_ready high while core_rst_n is low

A copy of that bench with a probe showed the synchroniser output still high at that
sample. The readies are the units' readies ANDed with ``reset_done`` and the output
of ``glc_reset_sync``, whose flops ``core_rst_n`` clears asynchronously, so both
readies fall without a clock edge as the specification requires. The bench had set
``core_rst_n`` and sampled the ports in the same time step from two processes, and
the simulator ran the sample before the design's update. The fault was in the bench,
and the RTL is unchanged.

Commit 26df7b7 had skipped the sample at the instant of the fall. Commit ed1e536
removes the race itself: a fall that lands on a sample instant is moved 1 ps later,
the readies are judged at every sample while ``core_rst_n`` is low, and again 1 ps
after each fall. The run prints how many falls were moved. ``core_reset`` runs with
``+seed=12`` among the twelve runs.

=================================================  =======================  ===================
run                                                bench before 26df7b7     bench of ed1e536
=================================================  =======================  ===================
``core_reset`` ``+seed=12``                        fail at cycle 3337       pass, 1 fall moved
``core_reset`` ``+seed=48``                        fail at cycle 8513       pass, 1 fall moved
``core_reset`` ``+seed=1``                         pass                     pass, none moved
``core_reset``, seeds 1 to 60                      not run                  60 pass, only seeds
                                                                            12 and 48 move a fall
all twelve runs (``signoff --only bench``)         not run                  pass
a design whose ``req_ready`` ignores the           not run                  fail, "req_ready high
synchroniser, seeds 1 and 12                                                just after core_rst_n
                                                                            fell"
=================================================  =======================  ===================

The check stays a zero-delay one. With cell delays the readies fall some tens of
picoseconds after ``core_rst_n``, which no run of the bench judges.

Sign-off checks
---------------

``signoff run signoff/glc.toml`` judges the block in these groups.

==========  ===========================================================================
group       checks
==========  ===========================================================================
function    the bench on RTL and netlists, coverage, mutants
logic       size, equivalence, netlist against RTL, structure, clock-domain crossings
timing      corners, parasitics, setup and hold in both modes at SS and FF with 5% OCV,
            clocks (sharp edges, port registers near the mean arrival), slew and load,
            constraints against the specification, exceptions
layout      placement, macros, the power grid, routing, antennas, power, static IR drop
decks       DRC and LVS
project     the locked limits, the goals and the run record
==========  ===========================================================================

CI runs ``signoff run --only lock,design,bench`` on every landing, with mutants from the
first landing whose bench passes and coverage from RTL freeze. It also runs the flow
through global placement, which fails on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply, then the early check on
the placed database and the floorplan check. A supply counts as unconnected when a
supply pin is off its net, when a macro has no V4 cut of VDD or VSS, or when
``check_power_grid`` finds a grid shape or a cell supply pin that does not reach the
M9 pins on a copy of the placement legalised in memory. ``make signoff`` rebuilds the
block from a clean checkout to GDS and runs all checks and the scripts below. It runs
outside CI.

Mutants and coverage
--------------------

The figures below come from
``signoff run signoff/glc.toml --only lock,design,bench,coverage,mutants``, run with
``-j 2`` before the bench changes at 6a2073a and after them at ed1e536, and with
``-j 4`` on 0d2fc6f, and on 0ea7055 where the replacement order opens the
``collide`` run (the last column). All four runs draw the same mutants from the RTL
frozen at e52d668, and mutant 102 is set aside by the command's rule for RAM pins in
each.

On 4306ee7, with the flush and counter repairs in the RTL and the flush and counter
bench as an extra bench, the same command with ``-j 4`` caught 29 of 30 mutants over
all modules and 19 of 20 in control logic, with survivors 6 and 106 as before and
102 set aside. The repairs change the draw in ``glc_lookup`` (mutant 29 now falls in
``entry_waiters`` and is caught). Lines reached 99.8% (1066 of 1068) and branches
99.6% (478 of 480). The command notes that a release binds the design's own bench
alone, which catches the same mutants and reaches the same coverage.

=======================  =================  =================  =================  =================
figure                   6a2073a            ed1e536            0d2fc6f            0ea7055
=======================  =================  =================  =================  =================
mutants, all modules     29 of 30 caught    29 of 30 caught    29 of 30 caught    29 of 30 caught
mutants, control logic   16 of 20 caught    17 of 20 caught    17 of 20 caught    19 of 20 caught
lines                    99.8% (1041/1043)  99.8% (1041/1043)  99.8% (1041/1043)  99.8% (1041/1043)
branches                 99.6% (470/472)    99.6% (470/472)    99.6% (470/472)    99.6% (470/472)
=======================  =================  =================  =================  =================

Each survivor of the first run was answered as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - mutant
     - change
     - answer
   * - 104
     - the tag RAM read of a new request never issued (``read_issued`` stuck at 0)
     - Better test. Every request that misses the decoded slots then waits as a
       retry, two cycles later than the early read. The ``collide`` run now measures
       ``encoded_hit_latency_cycles``, specified in the interface as 28 at most with
       two lanes and derived in the specification. The mutant reads 30 and is caught
       by ``collide``.
   * - 6
     - ``triangles_loaded`` in ``glc_decoder`` loses its reset
     - No port can see it. The register only enables the loads of the triangle
       staging register and of the index pair offsets, and every decode loads both
       again after its second encoded read, before any index is written.
       ``read_return`` is reset, so ``triangles_loaded`` is 0 after the second reset
       edge either way, and the reset fan-out holds the units in reset for at least
       two edges.
   * - 91, 96
     - the LRU bit of one set of the encoded store written when that set is not
       decided (91, set 38), or never written (96, set 22)
     - Better test. Both change only which valid way a miss replaces, which the
       interface had left free. The specification now says which lookups use a way,
       and the interface gives the order at the ports for requests one at a time.
       The ``collide`` run checks it in every set, and both mutants are caught by
       ``collide`` in the run on 0ea7055 (see below).
   * - 106
     - ``tri_none`` reset to 1 in ``glc_assembly``
     - ``tri_none`` is a data output, defined only while ``tri_valid`` is high. It is
       loaded together with the rise of ``tri_valid``, so the reset value shows only
       while ``tri_valid`` is low, until the first beat after a core reset. No
       transfer at any port differs. The design itself leaves ``tri_none`` high with
       ``tri_valid`` low after an empty beat.

The lines and the branch not reached are the decoder's ``default`` state arm, which
no input reaches, and the scan bypass of ``glc_reset_sync``, which functional runs
hold off.

In the run on 0ea7055, mutants 91 and 96 fail where the first block of
their set misses after a third block has replaced a way:

::

  ERROR core cycle 10228: third block, then the first: block e3872526 of set 38 missed, though the encoded set held e3872526 5c58ffa6, least recently used first
  ERROR core cycle 9126: third block, then the first: block c94bd516 of set 22 missed, though the encoded set held c94bd516 421daf96, least recently used first

An earlier form of the sequence walked each phase over all sets and checked the kept
blocks only in a later phase, and mutant 91 passed it. In that mutant the bit of set
38 follows the lookups of other sets, and these happened to leave the right value.
With the kept block requested at once after each miss, every set holds the same
order whenever a way is chosen, and a value left by another set's lookup is then
always the wrong one. A copy of the RTL with one fault in the order bit of one set
was run with ``+test=lru`` for each of the 64 sets and six faults (write enable
inverted, stuck at 0 or stuck at 1, written value inverted, stuck at 0 or stuck at
1). All 384 failed, and the copy without a fault passed. The copy is not kept.

The order is checked with one request at a time only. Overlapping requests, the
stand-in slot and ways locked by requests in flight leave the choice free at the
ports, and no run checks the order there.

Project scripts
---------------

Each script is run by ``make signoff`` on the final database, and each was seen to
fail on a bad copy made by its generator in ``tests/cases/``.

=====================================  ==============================================  ====================
script                                 what it checks                                  make target
=====================================  ==============================================  ====================
scan shift simulation                  a pattern shifted through each of the 17        ``scan-check``,
(``scripts/scan_shift_check.py``)      chains comes out intact, chains traced from     ``scan-check-final``
                                       the netlist, none crossing a clock domain,
                                       without delays and with SDF delays at FF
                                       and SS
four-state reset simulation            in Icarus from an unknown start, no control     ``reset-x-check``
(``scripts/reset_x_check.py``)         output is unknown after reset
skew (``scripts/skew.tcl``)            skew over the register and macro clock pins of  ``skew``
                                       the core domain within 80 ps at SS, macros at
                                       most 30 ps ahead of the flops that feed them,
                                       delay cells on each macro input
SLVT share                             SLVT on at most 25% of instances                ``slvt-share``
(``scripts/slvt_share.py``)
outline (``scripts/outline.py``)       2:1 outline on the 0.256 um grid, core area,    ``outline``
                                       utilization at floorplan and at the end
floorplan check                        52% utilization within a point, 2:1 outline     in CI
(``scripts/check_floorplan.py``)       on the 0.256 um grid, macro row and
                                       orientations, keep-outs, pin sides and order,
                                       layers, reserved-track obstructions, padding,
                                       scan chains
rule check                             the three counts of the manufacturability       ``rule-check``
(``scripts/rule_check.py``)            rules on the routed block, and obstructions
                                       over reserved tracks in the abstract
trunk joins                            no group of a trunk net's M1 to M5 shapes       ``trunk-joins``
(``scripts/trunk_joins.py``)           joins two of its pins unless the pins chain     (in ``make signoff``
                                       under 0.3 um (shared via stack region), and     after release 1.1)
                                       one group of each trunk net's metal shapes
                                       touches all its pins
via enclosure                          every V1 to V8 cut of the GDS enclosed on two   ``via-enclosure``
(``scripts/via_enclosure.py``)         opposite sides by the metal below and above as  (in ``make signoff``)
                                       the design rule manual writes it (A on one
                                       side and B on the other), line ends included
spine check                            two instances of the abstract: a drawn wire on  ``spine-check``
(``scripts/spine_check.py``)           every reserved M6 and M7 track is clean under
                                       the detailed router's rule check, and a few
                                       spine nets route across clean
timing model against the block         setup and hold at the inputs and clock to       ``model-check``
(``scripts/model_check.tcl``,          output of the Liberty models at SS and FF
``scripts/model_compare.py``)          beside the block's own timing; fails on an
                                       unreadable or missing figure file, or a figure
                                       the model lacks
threshold-swap rule                    each RVT cell of the kit has an LVT twin of     ``vt-swap-check``
(``tests/cases/vt_swap_check.tcl``)    the same size and pin shapes, so the repair     (in CI)
                                       after routing keeps every wire; two cells of
                                       another size or other pins are refused
=====================================  ==============================================  ====================

The skew script counts the clock pins of registers and macros. A clock gate's own
clock pin sits above its branch, so it is listed apart and its enable is left to the
clock-gating checks of sign-off. The rule check excuses a trunk shape off M6 and M7
only when it lies within 0.5 um of the bounding box of a pin of its net. It reads a
trunk net's routed, fixed and special wiring alike, and its bad copies hold a stray
M3 wire in each of these forms.

The rule check takes each shape on its own, so a chain of short shapes near
several close pins of one net passes it even where the chain joins two pins below
M6. The trunk-joins check reads those groups whole. Its bad copy adds an M2 wire
between two clock-gate pins of one trunk net 0.544 um apart, and another moves a
clock gate 2.16 um off its wiring; each must fail on its own net.

Sign-off's DRC passed run r25's GDS, whose VSS M7 lines ended 4 nm past their last V7
cut. Its deck reads only some windows of the die, and whether it measures enclosure at a
line's short edge was not tried. The via enclosure check therefore measures every cut of
the whole GDS in its place, and ``signoff/pending`` holds a ``tool:`` row for ``drc``. A cut passes
when the merged metal covers it grown by the rule's two figures on one pair of opposite
sides. Read with 5 nm on both sides, V1.M1.EN.1 (5 & 2) and V1.M2.EN.2 (5 & 0) failed
cuts inside the kit's own SDFHx1, DLLx1 and ICGx2p67DC cells; read as written, every cut
of the kit's four standard-cell layouts passes. ``make via-enclosure-cases`` runs it on
an M7 line that ends 4 nm past a V7 array under an M8 stripe, on an M8 line that ends at
a V8 cut, each of which must fail with its rule and place, on the same shapes enclosed,
which must pass, and on a layer without cuts and a missing file, which must fail as
unreadable. On the floorplan's DEF of the current base with the grid as pdngen leaves it,
it gave 141 V7.M7.EN.1 cuts, the first at (3.216, 145.860) um; with the floorplan
stage's lengthened lines, none. The floorplan stage's own measure of the supply vias
found the same 141 arrays, and a copy of the stage that leaves out the lengthening
stops on them. V9 is not measured: the kit's stream layers hold no layer above M9.

On run r26's final GDS, 14,462 of 2,828,658 V1 cuts fall short of V1.M1.EN.1: the
detailed router sets VIA12 on a cell's M1 pin up to the pin's edge, where only the
via's own pad, 2 nm past the cut, encloses it. The flow's own asap7 gcd, built with
its stock settings, breaks the same rule (105 of 7,354 V1 cuts) and no other. The
product's DRC target for ASAP7 allows no class beyond a stock block's, so the check
lists V1.M1.EN.1 as a stock class: it counts and lists those cuts and does not fail
on them. ``make via-enclosure-stock`` builds the stock gcd and fails unless it breaks
each rule of that list and no other; it was seen failing with V2.M2.EN.1 listed and
with V1.M1.EN.1 left out.

The four-state reset simulation passes on the RTL and on the netlists of the current
RTL. An older netlist read X on ``tri_valid`` a few cycles after reset, where one
pending-entry slot register without reset met its own inverse in an AO21 cell. All
512 values of the registers behind it give the same next state, so that X is
simulator pessimism. On any netlist failure the script now evaluates the cone
exactly and says whether the X depends on the power-up state.

Timing figures rest on the typical-only views of the fakeram macros and are estimates.

Status
------

==============================================  ===========================================
item                                            state
==============================================  ===========================================
reference model and its tests                   present (40 tests)
floating-point and block case generators        present
protocol models                                 both pass at c1fd2a0 (``make model``), the
                                                lookup model on the retimed lookup at two
                                                sizes, twelve planted variants fail
top-level testbench                             present (twelve runs), all pass at ed1e536,
                                                ``core_reset`` with ``+seed=12``, and on
                                                0ea7055 with the replacement order in
                                                ``collide``
core reset at a port sample                     bench race, fixed in the bench at ed1e536,
                                                RTL unchanged
mutants                                         in CI, 29 of 30 and 19 of 20 caught in the
                                                default draw on 0ea7055 with the
                                                replacement order, two survivors (6 and
                                                106) explained above
coverage                                        in CI since RTL freeze, 99.8% of lines and
                                                99.6% of branches at ed1e536
unit benches (``tb/unit/``)                     assembly, control, decoder, ring node,
                                                smoke test of the top, and the flush and
                                                counter bench, an extra bench in sign-off
                                                and CI, all four runs pass on 4306ee7
sign-off configuration                          present, early run passes on the placed
                                                database
floorplan check                                 present, in CI
scan shift and four-state reset simulations     present
skew script, SLVT share, outline, rule check    present
via enclosure check                             present, in ``make signoff``; stands in for
                                                the sign-off deck at short edges
==============================================  ===========================================
