Design review
=============

The architecture plan was reviewed before design work by working concrete cases
through it. Rows R1 to R12 are the faults found there. Rows S1 to S4 come from the
review of the later change to the clock trunk, the abstract, and the flush and reset
rules. Rows C1 to C12 come from the review of the clock tree built from the
floorplan, on the trial database of p6e, before its first run. Rows T1 to T10 come from
a reading of the trunk stage (cc2720d) against the requirements and the specification, after
runs r13 and r13b and before any clean-checkout run of cc2720d; the reading ran nothing. Rows E1 to E20 come
from a reading of the spare cells, the port hold stage and the metal-only ECO stage
against the requirements and the specification, at commit 96ae2da with the ECO stage
in progress, before the first full run with spares; that reading ran only two small
database probes on run r14's final database and a parse of the kit's Liberty files. Each row gives the failing case, its severity, the fix that this design takes
(or why none is needed) and the test or run that covers it. Bench runs are named as
the bench names them. Rows P1 to P6 come from a reading of the release 2.0 plan (power recovery on new base layers) against the repository at release 1.3, which ran nothing. Rows G1 to G5 are the risks of release 2.0's RTL change, the macro clock gates, listed before its first run.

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
   * - E1
     - The second scan stitch after the tree removes every ``BUF*`` whose output
       drives nothing (``scan_stitch.tcl``, "buffers left without loads"). Every
       ``spare_<k>_buf`` is such a buffer. A build of 153c4ad stopped in the tree
       stage with ``[ERROR ODB-0362] Attempt to destroy dont_touch instance
       spare_60_buf`` (cts.tcl line 90, the POST CTS hook). ``scan_stitch.tcl`` is
       unchanged at 96ae2da, so a build of the head stops the same way. Without
       dont_touch, the loop would instead delete all spare buffers without a
       word.
     - serious
     - Done at 93d307e: the loop keeps dont_touch cells. Run r16 built the tree with
       every spare kind in place (``make spares``).
     - ``make cts`` on a clean checkout; ``make spares`` on ``4_1_cts.odb`` reads
       "kind missing 0"
   * - E2
     - The route stage legalises the port hold buffers without padding.
       ``set_placement_padding`` lives in the session, not in the database.
       ``rules.tcl`` is sourced by ``grt_pre.tcl``, ``cts_pre.tcl`` and
       ``eco_metal_route_pre.tcl``, but not by ``route_pre.tcl``. Each
       ``BUFx2_ASAP7_75t_R`` is dropped at the lower-left corner of its load,
       which is a padded ``SDFHx1`` for the seven chain heads of r14. The nearest
       free site is then the flop's padding site, so the rule check's padding
       count goes above 0. ``check_placement -verbose`` can't see it.
       ``detailed_placement`` may also move a buffer up to 500 sites or 100 rows
       (27 um) with nothing reported.
     - serious
     - Done at 640f3d6: ``route_pre.tcl`` sources the rules before legalising, and
       reports the buffers' displacement (r16: 55 buffers, at most 1.1 um from their
       loads).
     - rule check after a route with the 22 buffers that r14's global-route
       database gave; a run without padding must show at least one padding
       violation
   * - E3
     - ``[frozen]`` in ``signoff/glc_eco.toml`` holds the wrong layers and has no
       except list. ``signoff help logic``: the check holds "what [frozen] names"
       unchanged, and ``layers`` names "wires, vias and fill on them". The help's
       example freezes met1 and via, the lower layers. Listing M1 to M7 freezes
       exactly the layers every metal-only fix changes (``eco_swap`` reroutes
       ``_12871_`` and ``_00534_`` on M2 to M5). It leaves V7, M8, V8 and M9
       (the supply mesh) unheld. ``keep`` also holds ``clock_tree``, and the help
       says an added flop must be listed under except. ``eco_trial`` adds
       ``spare_K_dff`` as a sink of ``clknet_4_0__leaf_ring_clk``.
     - serious
     - Done before the first trial: sign-off reads ``layers`` as the layers that must
       not change, so ``glc_eco.toml`` names V7, M8, V8 and M9. The trial's own
       configuration lists its spare flop under ``except``.
     - ``signoff run signoff/glc_eco.toml -D eco=swap --only frozen`` passes, and
       a copy with one M8 strap moved fails it; ``eco_trial`` passes ``frozen``
       with the except list
   * - E4
     - Nothing checks scan or reset on an ECO. Sign-off does not trace chains.
       ``eco-metal`` runs only the rule check, ``trunk_joins`` and the wiring
       comparison. ``make signoff`` builds no ECO, although the requirements
       include ECOs in it. ``scan_shift_check.py`` and ``check_floorplan.py``
       treat any ``spare_*`` whose CLK traces to a tie as unused, even when its
       QN drives logic. ``spare_check.py --allow-used`` skips every input check
       on a spare whose output drives a net. Two failing cases:

       - A change that leaves out the two scan lines of ``eco_trial``
         (``spare_K_dff SI/SE``, neighbour SI) passes every check the stage runs.
         Equivalence holds ``scan_en`` at 0 under ``[[inserted]]``, so it can't
         see the loss.
       - A fix that leaves out the flop's reset term gives X on
         ``ring_out_data[0]`` after reset. No four-state run on the ECO netlist
         would show it.
     - serious
     - Done for release 1.3: ``make signoff`` builds the released change
       (``eco/decode_hold``) and runs the scan shift, the four-state reset and the
       spare check (``--used eco/spares_used.txt``: recorded spares must be in use,
       every other spare tied) on its layout. The scan shift check, the floorplan
       check and CI's placement check call a spare flop unused only when every input
       is tied and its ``QN`` drives nothing. The apply step stops on a used spare
       flop without its scan lines and on a used spare's input left on the tie
       without a ``tie`` line (``make eco-change-cases``: ``missing_scan``,
       ``tie_left``); CI's clock-pin test fails on a spare flop in use with a tied
       clock and on an unclocked register (``make ci-check-cases``).
     - bad copies of ``eco_trial/change.eco`` without the scan lines, without
       the CLK line and with ``spare_K_ao22 A1`` on the tie; each must fail its
       check
   * - E5
     - A fix on a macro input can't meet hold from a module. Every fakeram input
       needs 50 ps of hold plus 8 ps of uncertainty at every corner. A register
       that feeds a macro needs more than one ``HB`` cell, about 40 ps at FF
       (Skew and hold). The only delay cell in a module is ``BUFx2_ASAP7_75t_L``,
       11 to 16 ps at FF with 1.44 to 2.88 fF and 5 to 20 ps input slew (FF Liberty). Example: a fix
       that reroutes a vertex bank address bit from the index table through a
       select. It loses that bit's ``HB`` cell and needs three or four modules'
       buffers chained over 60 to 80 um. The modules placed for macro pin groups
       therefore cannot serve the pins they are placed for.
     - serious
     - Done at 640f3d6: each module holds an ``HB4xp67_ASAP7_75t_R`` delay cell.
     - ``make spares`` lists each module's kinds; a trial change on one bank
       address pin through ``eco-metal`` and sign-off hold at FF
   * - E6
     - Each module has one flop, one XOR2 and one AO22. On r14's register extent
       (280.8 x 59.1 um) the grid is 12 x 3, with modules 23.4 um apart in x and
       19.7 um in y. ``eco_trial`` needs one flop and 10 of the 18 gates of two
       modules for a single read-only bit with reset and read select. Fixes that
       do not fit:

       - Any fix with two flops (a 2-bit counter, a two-flop ``glc_sync``, a
         request/acknowledge pair) or two XOR2s takes a second module 20 to
         23 um away. The register to that second flop is then up to about 35 um.
       - A bus select (8 bits of a vertex bank address, a 12-bit delta field,
         one bit of each 96-bit corner) needs one AO22 per bit, so 8 to 12
         modules over 100 to 250 um.

       The specification says the modules cover the "select logic" of lookup,
       decoder and assembly. A module is about 1.3 um2 of cells (Liberty areas)
       plus padding, and 50 modules take about 70 um2, 0.17% of the 41,940 um2
       core.
     - moderate
     - Stated, not changed: the specification (Spare cells) says a module serves a
       single-bit control fix and that a select across a bus is not covered. The
       count stays near 1% of the instances.
     - ``make spares`` reports, for each register, the free flops and XOR2s
       within 20 um (at least 2); ``map.py``-style dry runs of a 2-bit counter
       and a synchroniser
   * - E7
     - The ring node has no modules of its own. In r14, 190 of the 196 ring
       registers lie at x 1.9 to 25 um, y 20 to 55 um. They share the two
       25 x 20 um cells there with 381 core registers (274 core and 118 ring,
       107 core and 72 ring). ``spare_check.py`` gives a module the majority
       domain of the registers it serves, so these modules read ``core_clk``.
       About two grid modules lie within 20 um of the ring logic, and the fill
       registers next to it compete for them. ``eco_trial`` takes modules K and
       L, possibly both. A second ring fix then has no module closer than about
       25 um east. One ring leaf net (``clknet_4_10__leaf_ring_clk``) spans
       54 um.
     - moderate
     - Done at 640f3d6: the ring node's registers are covered again at 10 um, which
       added four modules among them.
     - ``make spares`` on the next base; ``map.py`` on that base after
       ``eco_trial``, counting the free modules left near the ring
   * - E8
     - At 943 ps, the gates limit a fix, not the 20 um. Wire adds about
       0.2 ps/um: in r14, the 186 um ``scan_in[14]`` net read 39 ps routed. An x1
       LVT spare gate at SS with 20 ps input slew and 5.8 to 11.5 fF takes 28 to
       43 ps (NAND2x1 rise), 34 to 49 ps (XOR2x1) or 37 to 52 ps (AO22x1). A
       four-gate next state like ``eco_trial``'s (nor2, nand2, xor2, ao22) adds
       about 150 ps. The core closed at +14.8 ps at SS (r13 and r13b), and a
       metal change can't resize a cell or swap its threshold flavour (an
       implant layer). A core fix in any cone with less than about 150 ps to
       spare is therefore infeasible. The trial sits in the 5 ns ring domain and
       does not show this.
     - moderate
     - Done for release 1.3: the change ``eco/decode_hold`` is a core-domain fix in
       five spares of module 53. The register's cone was read at SS before choosing
       (``eco/decode_hold/README.rst``): the term goes in after the compare, where the
       keep select has +501.8 ps and bit 4 +262.4 ps on r16. Figures after the change
       are in ``doc/release_1.3.rst``.
     - a core-domain trial (for example an enable term on a decoder counter)
       through ``eco-metal`` and sign-off timing at SS
   * - E9
     - A used spare flop disturbs its leaf net and can't get hold delay.
       ``eco_metal_apply.tcl`` destroys the whole wiring of every touched net,
       since the router never completes a partly routed net (``make
       wiring-case``). A spare flop's CLK therefore reroutes its leaf net: up to
       20 registers in a 24 um cluster, plus up to 20 um of new wire and
       0.46 fF. The leaf driver was trimmed to the smallest size that keeps
       60 ps of slew at TT, and r14's worst register hold is +8.6 ps at FF. A
       data input to the spare flop from a register on an earlier leaf (leaves
       span about 60 ps at SS, about 36 ps at FF) needs hold delay. Metal can
       give only module ``BUFx2`` cells of 11 to 16 ps at FF.
       ``eco_metal_timing.tcl`` prints figures in the flow mode and never fails.
     - moderate
     - Done: the stage times the base and its result by itself, each corner (SS,
       TT, FF) in each mode in a session of its own, and stops on negative setup at
       SS or hold under +6 ps at any corner (``flow/scripts/eco_metal_timing.sh``).
       A used spare flop still can't get more hold delay than a module's ``BUFx2``
       and ``HB4`` give; release 1.3 takes no flop.
     - the core-domain trial of E8; sign-off hold at FF and the clocks check
   * - E10
     - ``eco_trial`` will fail crossings and may fail equivalence. The flop reads
       ``ring_node.snapshot[36]`` (core domain) under ``shadow_capture``. The
       qualified ``[[crossing]]`` in ``glc.design.toml`` has ``to =
       ["ring_node.shadow"]`` only, and ``glc_eco.toml`` adds nothing. The RTL
       register ``ring_node.triangles_sent_high`` is ``spare_K_dff`` in the
       layout. The help says renamed registers are handled, but in equiv an
       undecided point fails, and the trial README says none of this was run.
     - moderate
     - Done for the trial: ``signoff/glc_eco_trial.toml`` adds a qualified crossing
       for the spare flop. Equivalence matches the spare flop with the RTL register
       in the trial's sign-off run.
     - ``signoff run signoff/glc_eco.toml -D eco=trial --only
       equiv,rtl,crossings``
   * - E11
     - The ECO has no test and no targets of its own. ``eco.mk`` applies only
       ``rtl.patch``, and ``eco_trial/tb.patch`` is applied by nothing.
       ``eco_metal_design.py`` swaps only the RTL files in ``design.json``.
       ``glc_eco.toml`` adds no ``[[goal]]`` or ``[[extra_bench]]``. The
       requirements ask for any test change as a patch that make applies, and
       for the ECO's own targets. The trial's sign-off would run only benches
       that "cannot observe the change" (trial README).
     - moderate
     - Done for release 1.3: the change is in ``rtl/``, and its directed test is in
       the top-level bench (``decode_hold``, in the ``decode_edge`` run), which the
       release's sign-off runs; it fails on release 1.2's RTL and passes on the new.
       ``make term-mutants`` kills six mutants of the new term in CI. For the trial,
       ``tb.patch`` is still run by hand only.
     - the ECO's bench run: base RTL fails (5 errors on register 3, as the
       README states), patched RTL passes
   * - E12
     - Nothing ties a change file to the taped-out base, and ECOs don't stack.

       - ``eco-metal`` depends on ``final`` and copies whatever ``6_final.odb``
         the build holds. ``[[rebuilt]]`` is in ``glc.toml``, not in
         ``glc.design.toml``, so the ECO's sign-off never shows that it started
         from the released views.
       - Change files name nets that repair created (``net12299`` scan enable,
         ``net11499``/``net11500`` reset copies, ``net604``). A base rebuilt with
         another placement (spares alone moved cells) can give those names to
         other nets. ``eco_swap/change.eco`` has no generator and no expected old
         net. ``connect`` takes a pin from whatever net it is on.
       - A second ECO starts from the base, and ``map.py`` then picks modules
         that the first ECO already uses.
     - moderate
     - Done: a change file names its base by the SHA-256 of ``6_final.odb`` and each
       moved pin of a base cell by the net it leaves, and the apply step stops on
       either mismatch (``make eco-change-cases``: ``wrong_base``, ``no_base``,
       ``wrong_from``). The ECO stage first holds the base to release 1.2's
       (``make base-check``, ``base/v1_2.manifest``). ``eco/spares_used.txt``
       records the spares that released changes took; the map scripts skip them and
       the apply step refuses them to another change (``recorded_used``). The
       released views are rebuilt from the changed layout under ``[[rebuilt]]``.
     - ``eco-change-cases`` with a wrong "from" net and a wrong base hash
   * - E13
     - The port hold stage buffers one endpoint per port and measures only the
       last net. ``port_hold.tcl`` takes the single worst min path from each
       port, so ``tri_ready``, ``miss_ready``, ``req_valid`` and ``fill_valid``,
       which fan out to several registers, get one endpoint buffered. The next
       endpoint (maybe also long and under 40 ps) is left, and nothing times
       again. The 50 um test reads only the endpoint net. Where the
       global-route repair put a hold buffer beside the load, that net is short
       and the long one lies upstream. r14's error was about 20 ps on 186 um
       (0.11 ps/um), so a 250 um port path estimated at 25 ps (skipped, since it
       is over 15 ps) can sign off below 0.
     - moderate
     - Done at 640f3d6: every path end of a port under 40 ps is visited, and the
       distance is taken from the port to the end.
     - on r14's global-route database, the per-endpoint list beside sign-off's
       hold at SS and FF in ``shift`` for the same endpoints
   * - E14
     - The buffer step, the setup guard and the corners are not derived.

       - The count assumes 10 ps per ``BUFx2_ASAP7_75t_R``. The Liberty gives
         17.1 to 19.4 ps at FF and 29.9 to 35.2 ps at SS with 20 ps slew and
         1.44 to 2.88 fF.
       - The setup guard of 3 x 10 ps per buffer roughly equals one buffer's SS
         delay. It leaves none of the flow's 20 ps setup margin.
       - The 40 ps target rests on one SS case (33.9 ps estimated, +1.7 ps
         signed). At FF, sign-off reads the minimum-RC extraction while the
         estimate keeps the platform's one layer RC, so the wire's optimism at
         FF is larger and was never measured.
       - The session loads ``5_1_grt.sdc``, whose reference register was picked
         at the global-route stage. Sign-off picks the register nearest the mean
         on the final extraction.
     - moderate
     - Partly done at 640f3d6: the setup guard uses 35 ps a buffer (SS) plus the
       flow's setup margin. The 40 ps target still rests on run r14's one case; r16's
       sign-off gives the per-corner result.
     - r14: ``port_hold`` estimate against sign-off port hold, per corner
   * - E15
     - The router can move wiring that the stage has no way to hold.
       ``signoff help closing``: "The router also moves neighbours and the clock
       trunks; wire type FIXED and dont_touch change nothing". It also says
       DRT-1231 on untouched nets is cured by destroying their wires too.
       ``eco_metal_route_pre.tcl`` refuses any unwired net outside the change.
       ``eco_wiring_compare.py`` fails a changed trunk net (r14 has 220 FIXED
       nets, so that guard is live) but only lists moved untouched nets. A route
       that moves one trunk net therefore stops the ECO with no way forward.
       The working tree has already met DRT-1231 and now removes fill for the
       route. The fill step must then put back the same fill, same names
       included, since the comparison and ``base_layers`` compare cells by name.
     - moderate
     - The ``eco_swap`` development run moved no untouched net and no trunk net; the
       comparison fails on any trunk or supply change. The held route from DEF was
       not built. Open.
     - ``eco_swap`` through ``eco-metal``: 0 moved, 220 of 220 trunk nets
       unchanged, fill identical
   * - E16
     - The tie nets carry many pins, live and unused together. Each
       ``TIELOx1_ASAP7_75t_L`` drives 23 input pins, about 19 fF by the SS pin
       capacitances. ``TIELOx1`` has no ``max_capacitance``, so no electrical
       limit applies and the load is harmless. After ``eco_trial``,
       ``spare_K_tie`` still holds the B inputs of the used
       ``spare_K_ao22`` (an AND2) and the unused K cells. When a later fix takes
       ``spare_K_inv0``, the whole tie net is unwired and rerouted, including
       that live constant. A fix needing a logic 1 spends an inverter, because
       there is no ``TIEHI``.
     - minor
     - Stated in the specification: no tie-high cell in a module. Not otherwise
       changed.
     - apply log of a second trial on the same module
   * - E17
     - A spare gate on a clock net makes a new trunk net. If a fix connects a
       spare ``buf``, ``inv`` or gate input to a leaf clock net, that net feeds a
       buffer or inverter and is trunk by the specification's definition. The
       apply step routes it as ROUTED on any layer, and the rule check fails
       only after the full route.
     - minor
     - Open: the apply step refuses a pin of a trunk net but not a spare input on a
       leaf clock net; the rule check of the result catches a new trunk net.
     - a bad change file in ``tests/cases/eco_change_bad``
   * - E18
     - ``spares.tcl`` and ``spare_check.py`` define a macro pin group and its
       centre differently. The script keys on the y stretch and takes the mean
       of the pin centres. The check keys on side and stretch and takes the
       middle of the group's bounding box. Where clock, address and control pins
       bunch at one end of a 20 um stretch, the two centres differ by up to
       about 10 um, so a module placed within 16 um can read over 20 um. A
       module's centre is the bounding box of its cells, so a module whose XOR2
       legalisation moved far away still passes.
     - minor
     - Open: the two definitions differ by at most the placement reach; r16's check
       reads every group within 20 um.
     - ``spares-cases`` with one module's ``xor2`` moved 15 um
   * - E19
     - ``make spares`` runs in neither ``make signoff`` nor CI, so the 20 um
       reach, the ties and dont_touch are never held on a built block. With
       ``--allow-used``, register distances still count used spare flops.
     - minor
     - Done: ``make signoff`` runs ``spares`` and ``spare-picture``.
     - ``make signoff`` output
   * - E20
     - ``port_hold.tcl`` calls ``[$endpoint getNet]`` (line 63) before its NULL
       test (line 69), so a path ending on an output port would crash the stage.
       No such path exists today. In the flow mode, ``scan_en`` and
       ``test_mode`` are timed with a minimum input delay of 0 and can get
       buffers that neither sign-off mode needs, since both hold them by case
       analysis.
     - minor
     - Done at 640f3d6: the NULL test comes first, and scan_en and test_mode are
       skipped.
     - port_hold log
   * - P1
     - The hand-off views are committed after the release run. The release run on the
       tagged commit then compares its new views with release 1.3's committed ones,
       ``rebuilt`` fails on the new obstructions and Liberty figures, and no SIGNOFF
       PASS follows.
     - serious
     - The views are committed from a development build of the release inputs at the
       release thread count (10), before the release commit. The release run
       rebuilds them and ``rebuilt`` holds them equal. In run r23 the views of the
       first pass (those of development run r22) no longer held once the route
       stage changed; the views were committed from r23's own build (59cac30) and
       its sign-off run again on that commit.
     - ``rebuilt`` in the release run
   * - P2
     - The power goal is missed and listed as pending, so the verdict is SIGNOFF OPEN
       and ``--release`` refuses anything open.
     - serious
     - If the target is missed after three attempts, the release configuration's
       power goal is the best figure that holds everything else, the pending list
       stays empty, and the shortfall stands in the release note and the README.
       The first attempt (gates on the encoded store's six macros) read 68.96 mW
       at the tree stage after correction and 68.89 mW at sign-off on development
       run r20, so the goal stays at 76.69 mW.
     - ``goals`` and ``--release`` on the release build
   * - P3
     - Release 1.3's pattern carried onto release 2.0: the base is built from a copy
       of the RTL, and a released metal-only change edits ``rtl/`` and ``tb/``. The
       RTL is then kept twice, the locked bench would have to change for a metal
       fix, and a trial that leaves ``rtl/`` alone hides both.
     - serious
     - Done: the flow builds the base from ``rtl/``, which the manifest
       (``base/v2_0.manifest``, written from the release run) hashes and no
       metal-only change edits. A change's RTL and test edits are patches in
       ``eco/NAME`` that make applies to a copy in ``build/eco/NAME``, and its
       sign-off judges the layout against that copy. ``base/rtl`` and release 1.3's
       change stay at its commit.
     - the trial's run through the stage on release 2.0's base, with its patches
       applied to a copy (``tests/cases/eco_trial/README.rst``); not run until that
       base is built
   * - P4
     - The route gate compares a tree-stage estimate made at the flow's slow or fast
       corner, without trunk, hold buffers or routed clock wire, with the sign-off
       figure at the typical corner on the extracted layout. At 0.63 V the estimate
       reads about a fifth low.
     - serious
     - Done: ``make power-estimate`` takes the workload's activity on the tree
       database's own netlist from sign-off's power check and times it at TT with
       placement parasitics and the locked macro figures. On release 1.3's tree
       database it reads 84.563 mW against sign-off's 85.213 mW, so every later
       estimate is corrected by +0.650 mW.
     - ``runs/r19_power_calibration.txt``; the development build's estimate against
       its sign-off in its run record
   * - P5
     - Downsizing after the route: a smaller cell has other pin shapes, its wires no
       longer reach it, and only an incremental detailed route could mend them, which
       the flow dropped after tens of thousands of violations. Leakage is 1.71 mW, of
       which 1.68 mW is the macros', so threshold swaps gain little.
     - serious
     - Release 2.0 makes no standard-cell power repair: the breakdown puts 12.9 mW in
       the standard cells and 37.1 mW in the macros' clock pins. The only change
       after the route stays ``make eco``'s same-footprint threshold swap, which
       refuses a cell of another size or pin shapes; from run r21 it swaps RVT to
       LVT on setup paths and LVT to RVT on hold paths under 8 ps at FF.
     - ``make vt-swap-check``; the route stage's violations (sign-off ``routing``)
   * - P6
     - A new clock gate over registers with a synchronous reset holds them through
       reset if its enable ignores the reset.
     - minor
     - The new gates clock macros, which have no reset. No register is behind a new
       gate.
     - four-state reset simulation on the final netlist; the bench's ``core_reset``
       run
   * - G1
     - A macro gate whose enable misses an access: the macro is not clocked in a cycle
       that reads or writes it, and a fill is lost or a decode reads stale data.
     - serious
     - The enable is the macro's own chip enable signal, the same net that drives
       ``ce_in``.
     - the locked bench (12 runs) on the RTL and on the final netlist (``bench``,
       ``gatesim``); ``equiv`` and ``rtl`` on the final netlist
   * - G2
     - A macro gate closed in scan shift stops the macro's clock while the tester
       shifts, which changes nothing in the chains but departs from the scan rule.
     - minor
     - The test enable is ``scan_en``, as on every gate of the block.
     - scan shift simulation through all 17 chains on the final netlist
   * - G3
     - A gate is slower than the leaf buffer that it replaces, so the macro is clocked
       after the registers that feed it, and hold at its inputs needs more than one
       delay cell.
     - serious
     - The gate stands in for the group and leaf buffers, under a gate tap fed from
       the spine, with its size trimmed to the macro's aim of 18 ps ahead of its
       feeders (LVT gates with the strong clock stage). With the group buffer kept,
       a tag RAM read 3 ps late at the fastest gate.
       Hold into the gated macros: run r20 signed off fill data into encoded bank 0
       at +0.6 ps at FF, 14.4 ps under the global-route estimate, which reads the
       gate tap nets fast. The flow's SDC mode now gives the six gated macros' clock
       pins 16 ps of hold uncertainty in place of 8 (run r21: their inputs +8.5 ps
       or more at FF), and the ECO stage swaps LVT registers to RVT on paths under
       8 ps at FF (run r21: 13 ungated macro write-data inputs from +4.2 to +8.2 ps
       or more). A 22 ps hold margin for the whole block was tried first and
       stopped at the tree stage (8,528 hold buffers against 1,945).
       The larger hold uncertainty put hold cells on register outputs that feed a
       gated macro's address and other ends too, and run r23's first sign-off
       found four macro inputs behind two hold cells. The route stage now takes
       out the hold cells that feed only such inputs and sizes or takes out the
       shared one (``flow/scripts/macro_hold_shared.tcl``); run r23 rebuilt from
       the route stage read 0 such inputs and +8.1 ps of hold at FF.
     - the skew script's macro window (0 to 30 ps early) on the tree and final
       databases; the macro-input hold stage (one delay cell at most); sign-off
       hold at FF in both modes
   * - G4
     - The gate's enable setup (about 87 ps at SS) and its earlier clock take time
       from the chip enable's path.
     - minor
     - None needed: the chip enables of the six macros had 251 to 494 ps of setup
       slack at SS on run r19.
     - sign-off ``slack`` (gating checks) at SS
   * - G5
     - With its clock stopped a macro keeps its last read data, where an ungated
       macro with the chip enable low leaves it undefined. A unit that read the data
       in a cycle after no access would now see an old word instead of an unknown.
     - minor
     - None made. The locked bench's 12 runs pass on the gated RTL, and an undefined
       word read from an ungated macro would have shown as a mismatch or an unknown
       there before. The cycles in which each unit takes the read data were not
       traced through the RTL.
     - the locked bench on the RTL (with the project's overwrite models)
