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
     - Many requests to one block, three blocks in one set with the decoder busy among
       them, and slot reuse.
     - R1
   * - ``decode_edge``
     - A hit issued in each cycle around the start of a decode window.
     - R4, R5
   * - ``flush``
     - A flush in traffic, and requests after its completion miss.
     -
   * - ``core_reset``
     - A core reset alone in traffic with a miss outstanding and a request to that
       block after it, a counter read in the first ring cycle after the reset, a short
       reset during a snapshot, a flush written just after a reset, and a request in
       the first cycle after the reset ends.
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
the placed database and the floorplan check. ``make signoff`` rebuilds the block from
a clean checkout to GDS and runs all checks and the scripts below. It runs outside
CI.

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
                                       without delays and with SDF delays at FF and SS
four-state reset simulation            in Icarus from an unknown start, no control     ``reset-x-check``
(``scripts/reset_x_check.py``)         output is unknown after reset
skew (``scripts/skew.tcl``)            skew over the register and macro clock pins of  ``skew``
                                       the core domain within 80 ps at SS, macros at
                                       most 30 ps ahead of the flops that feed them,
                                       delay cells on each macro input
SLVT share (``scripts/slvt_share.py``) SLVT on at most 25% of instances               ``slvt-share``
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
=====================================  ==============================================  ====================

The skew script counts the clock pins of registers and macros. A clock gate's own
clock pin sits above its branch, so it is listed apart and its enable is left to the
clock-gating checks of sign-off. The rule check excuses a trunk shape off M6 and M7
only when it lies within 0.5 um of the bounding box of a pin of its net.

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
protocol models                                 present, both pass (``make model``)
top-level testbench                             present (twelve runs)
mutants                                         in CI, 29 of 30 and 19 of 20 caught in the
                                                default draw
coverage                                        in CI since RTL freeze, 99.8% of lines and
                                                99.6% of branches
unit benches (``tb/unit/``)                     assembly, control, decoder, ring node,
                                                smoke test of the top
sign-off configuration                          present, early run passes on the placed
                                                database
floorplan check                                 present, in CI
scan shift and four-state reset simulations     present
skew script, SLVT share, outline, rule check    present
==============================================  ===========================================
