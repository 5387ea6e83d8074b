b1: run r3's flow again, to measure the repair stage's starting point
======================================================================

Run b1 is ``make route NUM_CORES=8`` from a clean checkout of commit 6a2073a, whose flow is run r3's with the
locked limits of this session (the balanced clock tree with its 2,147 balancing cells). Stages took 176 s
(synthesis), 116 s (floorplan), 324 s (global placement), 110 s (placement), 705 s (tree), 581 s (global route) and
about an hour of detailed route, part of it beside other runs. The route ended without violations.

The repair after global routing read, with global-route parasitics::

    final setup WNS +0.025 ps, hold WNS +15.008 ps

The repair stage of commit 93b1b05 (``flow/scripts/eco.tcl``, which no longer routes) then ran on the routed
database with four threads in 12 minutes and read, from its own extraction::

    eco before: slow setup -12.8 ps (tns -74.8), hold 11.7 ps
    eco before: fast setup 202.4 ps (tns 0.0), hold 1.1 ps
    macro hold: 484 inputs merged (208 off shared chains, 208 of them with an inverter copy), 611 cells removed
      (454 hold cells), 484 delay cells inserted, 0 inputs left
    eco: 2278 nets changed and unrouted, 2549 trunk nets given 380 guides

So the global-route estimate was about 13 ps optimistic on setup and 14 ps on hold against the routed extraction.
The stage wrote ``5_4_eco.odb``. Its detailed route in a fresh process (``make eco_route``) was not run on b1,
to leave the machine to run r7, and nothing after it (final stage, sign-off) was run.

The layout picture ``b1_routed.png`` was drawn by ``make picture`` from a stream file written by hand from b1's
routed database (``5_3_fillcell.odb``), and ``b1_trunk.png`` by ``make trunk-picture`` from the same database: 2,543
trunk nets of ``core_clk`` under the trunk definition of the time (a clock buffer below), with 1,878 metal shapes
off M6 and M7 away from the pins, drawn enlarged.
