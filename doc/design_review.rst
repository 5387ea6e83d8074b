Design review
=============

The architecture plan was reviewed before design work by working concrete cases
through it. Rows R1 to R12 are the faults found there. Rows S1 to S4 come from the
review of the later change to the clock trunk, the abstract, and the flush and reset
rules. Rows C1 to C12 come from the review of the clock tree built from the
floorplan, on the trial database of p6e, before its first run. Rows T1 to T10 come from
a reading of the trunk stage (cc2720d) against the requirements and the specification, after
runs r13 and r13b and before any clean-checkout run of cc2720d; the reading ran nothing. Each row gives the failing case, its severity, the fix that this design takes
(or why none is needed) and the test or run that covers it. Bench runs are named as
the bench names them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A hit to block W (set 5, way 0) waits behind queued decodes. Misses to Y and
       then Z in set 5 take way 1 and then way 0, and Z's fill overwrites W before
       W's decode reads it, so W's slot silently holds Z's triangles. A fourth miss
       to the set finds both ways pending and has no rule.
     - serious
     - A way is a victim only if it is not fill-pending and no pending request, queued
       or running decode, or tag write in flight names its {set, way}. Otherwise the
       miss waits in the pending buffer and retries.
     - lookup protocol model, bench run ``collide``
   * - R2
     - Valid and fill-pending bits kept in the tag RAMs survive a core reset. A request
       after the reset waits forever on a fill that L1 dropped, and after power-up or
       scan the RAMs hold random valid bits.
     - serious
     - Valid and fill-pending bits are flops, cleared by a core reset and by a flush
       in one cycle. The RAMs hold only tags. Simulation uses the project's own
       overwrite models of the three macros.
     - bench run ``core_reset`` (miss outstanding at the reset, request to that block
       after it), four-state reset simulation
   * - R3
     - A packet sent in the first ring cycle after ``ring_rst_n`` rises reaches a node
       still leaving reset through a synchroniser. It is neither answered nor
       forwarded, and a lost write is never applied.
     - serious
     - ``ring_rst_n`` is synchronous to ``ring_clk``, timed as a ring input and used
       directly as the node's synchronous reset. Packets during the reset are
       dropped.
     - bench run ``ring_reset``
   * - R4
     - Assembly issues an index read in cycle k and a decode starts writing in
       cycle k+1 with priority. The triangle's vertex reads are lost, and if it was the
       last one ``tri_last`` never comes.
     - serious
     - The decoder raises its store request at least two cycles before its first
       write (four in this design), and assembly issues no index read while it is
       high. Index and vertex writes of a
       block share one window.
     - bench run ``decode_edge``
   * - R5
     - With single-port banks a decode holds the store for its whole window, so a hit
       near a decode start misses the 6-cycle bound, and a run of misses can starve
       hits.
     - serious
     - The 6-cycle bound is stated for a hit that finds the store free. After each
       window assembly keeps the store until its current request ends. The worst
       latency near a decode is specified separately (18 cycles with two lanes).
     - bench runs ``decode_edge`` and ``workload`` (``hit_latency_decode_cycles``)
   * - R6
     - The counter shadows are in the ring domain, so a read in the first ring cycle
       after a core reset returns the old count. A short core reset during a snapshot
       lets the core take the old acknowledge for a new snapshot.
     - minor
     - ``core_rst_n`` also enters the ring domain through a reset synchroniser that
       clears the shadows and idles the ring side of each handshake. Every four-phase
       sender leaves reset waiting for the acknowledge to be low.
     - bench run ``core_reset`` (read in the first ring cycle after the reset, short
       reset during a snapshot)
   * - R7
     - A strap wider than 0.032 um on M6 or M7 needs 0.072 um of space, so a wide strap
       between reserved tracks blocks the spine while a check for overlap alone reads
       zero.
     - serious
     - M6 and M7 straps and trunk wires are of minimum width. The rule check also
       counts any shape closer to a reserved track than the kit's spacing for its
       width.
     - the rule check, seen to fail once on a layout with a wide strap; the routed
       block of run r1 has no shape on or too near a reserved track
   * - R8
     - Meeting the fakeram hold by clocking the macros early costs 28 to 47 ps, and a
       tree with gated branches spread 84 ps on this kit. Together they exceed the
       80 ps skew limit.
     - serious
     - Macros are clocked at most 30 ps early at SS, the rest of the hold is met by at
       most one delay cell per macro input, and the register tree keeps within about
       45 ps with gated branches balanced.
     - the skew script, sign-off hold at FF; run r1 gives 56 ps of skew and macros
       8 ps late to 23 ps early, but up to five hold buffers on a macro input and
       hold at -4.6 ps; run r5, with the repair stage after routing, passes the
       skew script (63.9 ps, one delay cell at most on every macro input) and
       sign-off hold at FF (+3.8 ps)
   * - R9
     - Unturned, a bank's clock pin is 84 um from the logic band, and that leaf net
       into a 25 fF pin exceeds the 60 ps clock slew limit.
     - serious
     - Every bank is turned (MX or R180) so that its clock, address and control pins
       face the band.
     - sign-off clocks check, which passes in run r1 (worst clock slew 37.5 ps)
   * - R10
     - The plan gave eight rows per block in each encoded bank, but a block takes two
       rows in each of the four banks.
     - minor
     - Text corrected.
     - none needed
   * - R11
     - ``decode_cycles`` had no start or end, and a bench counting from the first
       encoded read would report at least 10.
     - minor
     - The figure runs from the first to the last vertex-store write (8 with two
       lanes). The decoder's service time of 10 + P cycles is stated apart.
     - bench run ``workload`` (``decode_cycles``)
   * - R12
     - Four queue entries sustain one triangle a cycle only with a credit returned in
       the same cycle. With a registered return the loop is five cycles and hits fall
       to four triangles in five cycles.
     - minor
     - The queue has six entries, one more than the credit loop.
     - bench run ``workload`` (``hit_triangles_per_kcycle`` at 1000)
   * - S1
     - A clock net that drives only clock gates, whose outputs drive buffers, was not
       trunk under the first definition, so it could route below M6.
     - serious
     - A trunk net is any clock net with a clock buffer or inverter anywhere
       downstream, traced through clock gates, for both clocks. The definition sets
       the routing layers and the rule check.
     - the rule check on the routed block, seen to fail once on a net that breaks it
   * - S2
     - The routing obstructions over the reserved tracks could be written into the LEF
       abstract and block the spine at the top.
     - serious
     - The obstructions are removed after routing, and the LEF shows M6 and M7 as real
       shapes only. The rule check fails on a LEF obstruction over a reserved track.
     - the rule check on the abstract
   * - S3
     - A flush written on the ring just after a core reset met a handshake held in
       reset and could be lost.
     - serious
     - The flush request is held in a ring register that a core reset does not clear
       and sent once the handshake is released. ``FLUSH`` reads 1 until the core
       completes it.
     - bench run ``core_reset``
   * - S4
     - A core reset asserted asynchronously into ring registers that are reset
       synchronously could clear some bits of a shadow and not others.
     - serious
     - Two ring-clocked flops follow the synchroniser with asynchronous assert, and
       the ring logic takes its reset from the second. The core reset has a minimum
       length.
     - bench run ``core_reset``, sign-off crossings check
   * - C1
     - The register leaves of p6e span 246 to 316 ps (70 ps) against a register
       tree share of 45 ps, and the skew script reads 75.1 ps over the 9,500
       register pins, 75.2 ps with macros, leaving 4.8 ps of the 80 ps limit.
     - serious
     - Taps were split to 12 groups each (column taps had driven 8 to 32 groups, and
       group outputs ranged from 202 to 252 ps), and the trim was rebuilt (C2). The
       budget is derived again from the measured span: 60 ps at placement, 20 ps left
       for the routed tree.
     - trial p6h, skew script on every run
   * - C2
     - The trim ladders were not ordered by delay: BUFx3 to BUFx4 is 3.6 to 8.4 ps
       slower, BUFx6f to BUFx8 5 to 8 ps slower, ICGx3 to ICGx5 flat, ICGx2 to ICGx1
       15 to 60 ps slower. After trim 359 of 711 leaf drivers sat at a ladder end.
     - serious
     - Ladders are BUFx3, BUFx6f, BUFx12f and ICGx2, ICGx3, ICGx4 (macro leaves
       BUFx4, BUFx6f, BUFx12f). The trim converges in three to four passes.
     - trial p6h
   * - C3
     - The trim took leaf drivers down to ICGx1 and BUFx2 with no slew check: 771 of
       9,709 clock pins over the 60 ps clock slew limit at TT, worst 108.1 ps.
     - serious
     - No driver goes below the size that its load needs (ICGx2 up to 6 registers,
       ICGx3 up to 12, BUFx3 up to 8). ICGx1 and BUFx2 are no longer used.
     - sign-off electrical check on run r7
   * - C4
     - A leaf with one register takes 23 to 27 ps against 59.5 ps for a 20-register
       ICGx4 leaf, so small clusters are early and can't be trimmed. 31 leaf nets of
       p6e held one register.
     - moderate
     - Clusters of five or fewer are never cut for size, and gate clusters hold 12
       registers at most, so gated and free leaves carry similar loads. Early leaves
       that remain are listed by the skew script.
     - trial p6h, skew script
   * - C5
     - Macro leaves aimed at the global median, but the window is measured against each
       macro's own feeding flops (means 287.6 to 306.3 ps). encoded_bank[2] was 32.1 ps
       early. The skew script never checked a macro clocked after its feeders.
     - moderate
     - Each macro leaf aims at 15 ps ahead of its own feeding registers. The skew
       script fails a macro clocked after them, and a bad copy with delay cells in
       front of one macro's clock shows it.
     - skew script, ``make figures-cases``
   * - C6
     - Macro groups are formed by position, not by facing pair, and copy A's banks lie
       on opposite spines (pins at 134.1 and 158.8 um), which costs 15.1 ps of clock
       credit on the index-table paths (slack 330.7 ps).
     - minor
     - Stated in the specification as formed by position. The slack is large.
     - sign-off timing
   * - C7
     - The hold budget for fakeram inputs was stated at SS. At FF ten of thirteen
       macros were clocked after their earliest feeder, by up to 10.1 ps, and a flop
       that feeds a macro pin directly behind one HB cell falls 8 to 16 ps short.
     - moderate
     - The budget is stated at FF. Inputs that need more than one delay cell are
       reported by the skew script and stay a listed miss where they remain.
     - skew script on the final database
   * - C8
     - A gate's clock arrives one leaf delay ahead of its registers, so enables get
       less time: ``miss_ready`` to ``encoded_store.miss_gate`` ENA had -4.4 ps at SS.
       Port paths also get no common-path credit (about 29 ps).
     - moderate
     - Stated in the specification. The repair after the tree buffers the enable
       paths (run r6 reached +0.3 ps at SS after the tree).
     - sign-off timing
   * - C9
     - Whether a group net was trunk depended on whether a buffer or only clock gates
       hung below it: 71 gate-only group nets were leaf nets, although they sit at the
       level above the leaf drivers, and they were not counted by the rule check.
     - moderate
     - Every net that feeds a clock buffer, inverter or clock gate is trunk, in the
       flow, the guides and the rule check (194 trunk nets on p6h).
     - rule check
   * - C10
     - The macro-to-macro budget stated 30 ps of derate; the 10% fakeram derate, clock
       OCV across spines and 5% on the logic take about 52 ps.
     - minor
     - Derivation corrected. Slack on that path is 330.7 ps.
     - sign-off timing
   * - C11
     - The trim uses the M6 wire model for every clock net, while leaf nets route on M2
       to M5 and the skew script uses the platform's clock model: 246.5 to 316.3 ps
       against 257.4 to 332.5 ps on one database.
     - minor
     - Stated in the specification. The skew script's figure, on extracted
       parasitics, is the one held to the limit.
     - skew script
   * - C12
     - The tree's figures named a run that had no record.
     - minor
     - The trials are recorded as p6.
     - runs/p6_clock_tree_design.rst
   * - T1
     - The committed views come from run r13b, whose trunk repair round ran by hand at 5
       threads on r13's rounds, with stamps written by hand. No clean build has shown
       that the stage as committed gives the same trunk.
     - must fix before release
     - Done by run r14, ``make signoff NUM_CORES=10`` from a clean checkout of 00c59af:
       its ``5_1_trunk.def`` is byte for byte r13b's, sign-off's ``rebuilt`` passed on
       the committed views, and the rule check reads 0 / 0 / 0 / 0.
     - runs/r14_release_1_1.rst
   * - T2
     - Pins of one net under 0.3 um apart keep whole windows, so the router may join
       them on M2 to M5, and the rule check takes such a join as a via stack when it
       lies within 0.5 um of one pin. The specification's table speaks of the via
       stack at a pin.
     - must fix before release
     - Done at ae22bce. ``make trunk-joins`` reads each trunk net's M1 to M5 shapes
       as connected groups and fails on any group joining pins that do not chain
       under 0.3 um; the specification (Clock trunk, Rule check) states that the
       shared via stack region of closer pins stands, and why. r13b: 104 joins, all
       allowed (gaps up to 0.274 um); r12: 233 not allowed. Read strictly, the
       requirement's "M6 and M7 only" would count the 104; listed in the README.
     - trunk-joins check, its bad copy
   * - T3
     - ``trunk_rounds.sh`` exits 0 after two repair passes without reading the
       second pass's result, so the stage can pass with trunk shapes left.
     - should fix
     - Done at 00c59af: a third read says how many nets keep shapes off M6/M7 after
       the second pass; the rule check after routing counts them too. Run on r13's
       trunk database with no router (1 net left) and r13b's (0).
     - rule check in ``make signoff``
   * - T4
     - The repair pass reads net names from the rule-check report, which lists 20
       shapes of each kind at most and whose header text it matches; the exit status
       can't serve, since the trunk database still holds the reserved-track
       obstructions. ``sort`` follows the locale.
     - should fix
     - Done at 00c59af: ``rule_check.py --trunk-nets`` writes every offending net,
       one a line in byte order, and the stage reads that file; the report is
       unchanged.
     - the same two runs
   * - T5
     - A round counts as clean when the router's report is empty, and opens are not
       router violations. The wiring is copied between two databases with
       ``dbWire::append``, whose behaviour across databases was not read for the
       installed version.
     - should fix
     - The trunk was connected in r13 and r13b: the route stage's own check that every
       net is routed passed, and sign-off's LVS passed. ``make trunk-joins`` now also
       checks that one group of each trunk net's metal shapes touches all its pins
       (r13b: 220 of 220 connected; its bad copy, a clock gate moved 2.16 um off its
       wiring, fails). A count of copied segments is not added.
     - LVS in r13 and r13b, trunk-joins check
   * - T6
     - The last hold repair runs with the global route, before the trunk stage changes
       the clock wiring. Hold in ``shift`` at SS fell from +6.1 ps (r12) to +1.7 ps
       (r13b).
     - should fix
     - Open. Hold is met in r13, r13b and r14 at every corner and mode. In r14's
       release run the +1.7 ps (and +7.6 ps at TT) is the path from ``scan_in[14]``,
       at the shift budget's 0 ps minimum input delay from the port registers'
       clock, to the first flop of its chain, whose clock arrives 66 ps after that
       reference; the worst hold between registers is +8.6 ps (``func`` and
       ``shift`` at FF) and +33.8 ps in ``shift`` at SS. Timing the trunk's extracted
       wiring after the stage, or routing the trunk before the repair, is the fix
       to weigh.
     - sign-off timing
   * - T7
     - ``GLC_TRUNK_OBSTRUCT``, ``GLC_TRUNK_MERGE`` and ``GLC_TRUNK_ROUTE_ARGS`` are read
       from the environment but are not part of the stage's hash, so a leftover trial
       setting could change the stage without a rerun.
     - should fix
     - Done at 00c59af: the ``trunk`` target stops when any of them, or
       ``GLC_TRUNK_ROUND`` or ``GLC_TRUNK_REPAIR``, is set on the command line or in
       the environment. Seen with each set and with none.
     - the target's own message
   * - T8
     - The flow finds trunk nets by Liberty's buffer and inverter flags, the rule check
       by pin counts of the masters.
     - note
     - They agree on every run so far (220 trunk nets).
     - rule check, trunk stage log
   * - T9
     - Trunk via stacks fixed before the other nets route could block the pins of clock
       gates and leaf drivers.
     - note
     - None seen: the route of r13 and r13b ended with 0 violations.
     - route stage
   * - T10
     - The stage hash holds ``NUM_CORES`` and the checkout's path, so either reruns the
       flow from synthesis.
     - note
     - Stated. Trial t2c at 8 threads and r13 at 10 gave the same violations at every
       pass.
     - runs/t2_trunk_trials.rst
