Run r16: release 1.2
====================

Run r16 built release 1.2: the RTL of e52d668 with spare modules in the base layers, a port hold stage after the
trunk stage, and the metal-only ECO stage, whose trial ran on r16's final database (below).

How it was built
----------------

r16 is a clean clone of 96ae2da with its own ``build/``, built by ``make signoff NUM_CORES=10``. Five times a stage
stopped on a fault that the spares brought, the fix was committed, the clone fast-forwarded, and ``make signoff``
started again. Each restart reran only the stages whose inputs' contents had changed, since every stage's stamp is
a hash of its inputs:

=========  ===========================================================  ==============================================
commit     stop                                                         fix
=========  ===========================================================  ==============================================
96ae2da    ``ODB-0362 Attempt to destroy dont_touch instance            the scan stitch after the tree keeps dont_touch
           spare_1_buf`` in the tree stage                              cells (93d307e)
93d307e    none; the design review (rows E1 to E20) asked for a delay   from global placement (640f3d6)
           cell in each module, more modules over the ring node, and
           padding rules round the port hold buffers
640f3d6    ``ODB-0364 Attempt to destroy dont_touch net spare_45_tie``  the trunk stage clears dont_touch in its own
           in the trunk stage                                           copy (d05b9d6, 8072c65)
8072c65    ``abstract: ERROR M6 obstruction ... reaches the reserved    the trunk stage's rule check reads no abstract
           track`` after the trunk rounds                               (b784bd2)
=========  ===========================================================  ==============================================

da0d1ef, which renames every net that bears an instance's name (the spare tie nets) on the routed database and
names the port hold buffers' nets apart, was pulled before the route stage began. The stages from the trunk stage
to the final one ran once, at b784bd2 to da0d1ef, and took 2,498 s (trunk), 100 s (port hold), 2,144 s (route),
118 s (repair), 4 s and 217 s. The views were committed from that build (0da6240), and ``make signoff NUM_CORES=10
SIGNOFF_ARGS=--record`` at 7c1af7c found every stage's inputs unchanged, built the views again, ran ``signoff
run`` with ``--record`` and every project script. The release run is ``signoff run signoff/glc.toml --release``
at b829706, which commits the recorded figures.

It is therefore not one uninterrupted ``make signoff``: it is one clean clone, whose every stage was built from
the committed files by the flow's own stages and whose last ``make signoff`` found them all current.

One fault of the operator's own: ``make eco-metal ... NUM_CORES=8`` in the same clone, while the record run was
under way, found the base's stamps (written at 10 threads) stale and began to rebuild the base (synthesis,
floorplan, the first two placement steps). It was stopped before the global placement wrote its database.
``make global_place NUM_CORES=10`` then rebuilt those stages: ``1_2_yosys.v`` and ``2_floorplan.odb`` came out
byte for byte as the 8-thread ones, and ``3_3_place_gp.odb`` byte for byte as the original (MD5
5539d627cd6e2b304221f0b5014b28dc), after which ``make final NUM_CORES=10`` found every stage's inputs unchanged.
The ECO stage was then run with 10 threads.

Spares and port hold
--------------------

``spares: 54 modules (35 on the grid), 648 cells`` (global placement). ``make spares`` on the final database::

    modules                  54
    spare cells              648 (1.32% of 48993 counted instances), 54 tie nets
    registers                9696 (core_clk 9500, ring_clk 196)
    register distance        max 15.19 um, mean 8.08 um, 95th percentile 12.87 um, beyond 20 um 0
    macro pin groups         55, worst 16.55 um, beyond 20 um 0

Modules 1, 2 and 50 to 53 lie among the ring node's registers (``runs/r16_spares.png``). The port hold stage
named ``55 buffers at 33 port path ends`` and the route stage placed them ``at most 1.1 um from their loads``.

Figures
-------

Sign-off on the extracted layout (``signoff run`` with ``--record``), against release 1.1 (run r14):

=====================  ================================  ================================
figure                 r16 (release 1.2)                 r14 (release 1.1)
=====================  ================================  ================================
setup ``func``         SS +16.7, TT +152.2, FF +206.2    SS +14.8, TT +148.0, FF +202.4
setup ``shift``        SS +715.3, TT +791.7, FF +835.9   SS +716.7, TT +792.7, FF +836.6
hold ``func``          SS +33.4, TT +21.1, FF +8.6       SS +33.8, TT +21.7, FF +8.6
hold ``shift``         SS +25.4, TT +21.1, FF +8.6       SS +1.7, TT +7.6, FF +8.6
core skew              66.3 ps                           61.7 ps
insertion at SS        221.1 to 287.3 ps, mean 252.1     217.8 to 279.6 ps, mean 246.9
macro lead             5.7 to 24.9 ps                    2.0 to 25.0 ps
clock slew, port skew  55.0 ps, 27.8 ps                  51.2 ps, 25.1 ps
IR drop                VDD 2.38%, VSS 2.60%              VDD 2.38%, VSS 2.60%
wire, vias             560,069 um, 579,800               559,543 um, 577,563
DRC                    0 beyond 53,252 stock markers     0 beyond 52,725
cells                  48,980 placed, 7,633 um2          48,301, 7,561 um2
utilization routed     54.18%                            53.65%
power                  85.21 mW                          85.30 mW
rule check             0 / 0 / 0 / 0                     0 / 0 / 0 / 0
trunk joins            113 allowed, 0 not allowed        104 allowed, 0 not allowed
=====================  ================================  ================================

Every hold figure is at least +6 ps in both modes at all three corners, ports included. The worst, +8.6 ps at FF,
lies between registers (as in r14). The ``scan_in[14]`` path, +1.7 ps at SS in r14, is no longer the worst in
``shift``. The abstract's pins, size and pin order equal release 1.1's; its obstructions differ.

The outline and the floorplan are r14's (the spares come after global placement). The 648 spares and the 55
port hold buffers raise the routed utilization by 0.5 points.

ECO trial
---------

The trial change (``tests/cases/eco_trial``) adds ring register 0x03, bit 32 of the triangle count, in 11 spare
cells of modules 1 and 52 (a flop and ten gates), with the flop stitched into the ring chain ahead of
``ring_node.shadow[78]``. ``map.py`` wrote its change file from r16's final database. On the applied netlist, before
any route, sign-off's ``equiv``, ``rtl``, ``crossings`` and ``structure`` passed (the spare flop matched the RTL's
``triangles_sent_high``), and ``frozen`` failed only on the fill, which the apply step takes out.

The first ``make eco-metal ECO=tests/cases/eco_trial NUM_CORES=10`` (1,933 s) routed the 27 touched nets to 0
violations with no pin-access retry and no other net moved, but its wiring comparison failed::

    eco_wiring_compare: cells: 159832 in the base, 0 added, 0 removed, 1 resized, 0 moved or turned (fill included)
    eco_wiring_compare: FAIL 1 cells resized, first FILLER_69_1868

The flow's fill step had refilled ``FILLER_69_1868`` in LVT, where the base holds RVT: the base's repair stage
swapped a neighbour's flavour after the base was filled. Since 1fa81e3 the stage gives every refilled filler the
base's master (``flow/scripts/eco_metal_fill.py``), and the trial was run again.

The second ``make eco-metal ECO=tests/cases/eco_trial NUM_CORES=10`` at 1fa81e3 took 1,522 s (the patched RTL's
synthesis, 111 s, was current from the first). The detailed route took 981 s, 89 violations after its first pass
and 0 after the second, with no pin-access retry::

    eco_metal_fill: FILLER_69_1868 back to FILLERxp5_ASAP7_75t_R from the refill's choice
    eco_wiring_compare: cells: 159832 in the base, 0 added, 0 removed, 0 resized, 0 moved or turned (fill included)
    eco_wiring_compare: rerouted nets: 27, 0 without wiring
    eco_wiring_compare: other nets: 50167, 0 with wiring moved by the router
    eco_wiring_compare: trunk nets (FIXED wiring in the base): 220, 0 changed
    eco_wiring_compare: special net VDD: 55762 shapes, 0 gone, 0 new
    eco_wiring_compare: special net VSS: 56549 shapes, 0 gone, 0 new
    eco_wiring_compare: result PASS

The rule check on the change's own abstract read trunk 0, padding 0, reserved tracks 0, abstract 0, and the trunk
joins 113 allowed, 0 not allowed, 220 of 220 connected. The 11 spares taken are ``spare_1_dff``, ``_nor2``,
``_nand2``, ``_xor2``, ``_ao22``, ``_aoi21`` and ``spare_52_nor2``, ``_nand2``, ``_oai21``, ``_aoi21``, ``_ao22``.
The stage's own timing (extracted, each corner read apart, flow mode) did not move:

=================  ==========  ==========
corner             before      after
=================  ==========  ==========
setup SS           +16.7 ps    +16.7 ps
hold SS            +25.4 ps    +25.4 ps
setup FF           +206.1 ps   +206.1 ps
hold FF            +8.6 ps     +8.6 ps
=================  ==========  ==========

The trial's sign-off, ``signoff run signoff/glc_eco_trial.toml --record -j 8`` on the second result, ended::

    SIGNOFF PASS glc-eco-trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` held base layers (every cell and filler), pins, pin order, outline, ports, the clock tree but for the
spare flop's new sink (its ``except``) and V7 to M9 equal to the base, and ``equiv`` and ``rtl`` proved the layout
against the patched RTL (the spare flop matched ``ring_node.triangles_sent_high``). ``make eco-metal-checks``:
scan shift passed on 17 chains, the ring chain 195 flops with the spare flop in it; the four-state reset passed on the RTL and the changed netlist; the spare check (--allow-used) passed with 11 spares in use. The trial's figures were recorded in ``runs/signoff.csv`` under ``glc-eco-trial``. The trial is not
released, and its directed bench test (``tb.patch``) is not part of its sign-off.

