Trunk trials t2
===============

These trials follow t1 (``runs/t1_trunk_trials.rst``). All ran on the global-route database of run r12 (a clean
checkout of 7b3f81c, whose stages through the route equal r10's), trunk nets alone (every other signal net removed
in the copy), by ``make trunk-trial`` in a build folder of their own. They are judged by the router's violations
in each round and by the rule check and ``make trunk-breakdown`` on the trunk-only database.

.. list-table::
   :header-rows: 1

   * - trial
     - form
     - router violations by pass
     - result
   * - t2a
     - ``make trunk-trial`` at 7b3f81c: nets coloured into 6 rounds, all rounds in one router session, every two
       windows of one net cut back to the midpoint between their pins, 4 threads
     - round 1 (108 nets, 760 windows, 2,070 obstructions a layer): 342, 16, 11, 10, ... 6 from the 25th pass to
       the 38th (stopped)
     - the 6 left are M3 shorts across the 0.04 um gap between two cut windows of one net, at clock-gate pins in
       neighbouring rows (0.2 um apart): the cut leaves the via stack no room
   * - t2b
     - as t2a, but pins of one net closer than 0.3 um keep whole windows (an uncommitted form of 4ebb1db's
       ``GLC_TRUNK_MERGE``), one session, 4 threads
     - round 1: 313, 7, 1, 0; round 2 (27 nets): 833, 527, 506, 498, 496, 500, 496, 496 (stopped)
     - round 2's shorts name obstructions where round 2 has none (below)
   * - t2c
     - 4ebb1db's form: as t2b, one router session a round, each round's wiring made FIXED before the next,
       8 threads; then one repair round of cc2720d's form (``clock_root_net`` routed again alone), 5 threads
     - rounds 1 to 6 (108, 27, 63, 17, 4 and 1 nets): 313, 7, 1, 0 | 93, 5, 0 | 172, 12, 1 (28 passes), 0 |
       40, 0 | 29, 0 | 41, 0; repair round: 1, 0
     - after round 6: 3 shapes off M6/M7, all of ``clock_root_net`` (one M5 segment and two VIA56 at x 141.55 um,
       y 28.55 to 28.76 um, inside the window of ``clock_tap_3_3_net``'s pin on ``clock_tap_3_group_22``, a net of
       the same round, more than 5 um from any pin of its own); after the repair round: 0

Cause of t2b's second round
---------------------------

The shorts of round 2 lay at its own pins, for instance a stack on M2 to M5 over pin A of ``clock_tap_2_group_18``
(``clock_tap_2_2_net``, x 88.308 to 88.364 um, y 31.894 to 32.096 um), each against four or five obstructions. A
script that builds the same rounds' obstructions without routing (a scratch copy of ``trunk_route.tcl`` that probes
two points of that pin) found the pin under round 1's obstructions on M2, M3, M4 and M5 (one band from x 62.933
to 138.779 um, y 31.880 to 32.197 um) and under none of round 2's. The obstructions of round 1 had been removed from
the database before round 2, so the detailed router had kept the obstructions it read at its first call in that
session. A trial with the earlier rounds' wiring made FIXED in the same session started round 2 at the same 833
violations and was stopped. Each round therefore runs in a router session of its own (4ebb1db): the flow runs
``trunk_route.tcl`` once a round, round 0 on the global-route database and each later round on the database the
round before wrote, with the trunk's net names fixed in round 0.

The straight-stack method
-------------------------

``make stack-case`` (``runs/t2_stack_case.txt``, on the flow's gcd design) writes a FIXED via stack from M1 to M6 at
each of the 6 pins of gcd's two trunk nets, all 6 on their pins, and routes every net: the router keeps the stacks
and adds nothing, so both trunk nets stay open while it reports 0 violations. The same trunk routed alone with the
router's signal layers set to M6 and M7 stops with DRT-0255 (no path to the M1 pins).

Reading the rule check on a trunk-only database
-----------------------------------------------

On the trunk databases the rule check also reads 1,716 shapes on reserved tracks: these are the block's own
obstructions over the 572 reserved M6 and 1,144 reserved M7 tracks (its report names each as a routing
obstruction), which the route stage removes after the detailed route (``release_tracks.tcl``). The trunk route keeps
off those tracks because the obstructions are in place while it runs. Padding reads 0.

The flow's trunk stage
----------------------

The trunk stage of 4ebb1db (rounds) and cc2720d (rounds and repair rounds, ``flow/scripts/trunk_rounds.sh``) is
t2c's form. Run r13, a clean checkout of 4ebb1db, ran the same six rounds with the same violations at every pass as
t2c (10 threads, 2,412 s) and so holds t2c's 3 shapes; run r13b adds the repair round (``runs/r12_r13.rst``).
