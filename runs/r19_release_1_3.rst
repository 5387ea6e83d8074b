Runs r17 to r19: release 1.3
=============================

Release 1.3 holds ``DECODE_CYCLES`` while ``counter_enable`` is 0 (interface, Ring node, Registers), made in
metal only on release 1.2's base layers (``eco/decode_hold``). Three runs made it:

=====  ============================================================  =============================================
run    what                                                          where
=====  ============================================================  =============================================
r17    ``make final NUM_CORES=10`` on a clean clone of ``v1.2``       its own clone, to see whether the base
       (b829706) in another folder than r16's                        rebuilds equal
r18    the ECO stage of ``eco/decode_hold`` on r16's base, two       r16's clone, its base as r16 left it
       attempts, then sign-off and the project's checks
r19    the release run: ``make signoff NUM_CORES=10                  a clean clone of the tagged commit
       SIGNOFF_ARGS=--record`` on a clean clone of df9490d, then
       ``signoff run signoff/glc_eco_decode_hold.toml --release``
=====  ============================================================  =============================================

r17: the base rebuilds equal
----------------------------

r17 built release 1.2 from its tag in a clone at another path, by the same stages and settings, in 6,868 s
(trunk 3,086 s, route 2,082 s; the machine was shared). Against r16:

* ``1_2_yosys.v`` differs only in its ``src`` attributes, which hold the checkout's path; ``2_floorplan.odb``,
  ``3_3_place_gp.odb``, ``3_place.odb`` and ``4_cts.odb`` are equal byte for byte.
* ``5_1_grt.odb`` differs by 16 bytes from byte 292,238 on: a list of pin access data in another order. Cells,
  masters, places, connections and guide counts of all 50,130 nets are equal. The DEFs that OpenDB writes from
  the trunk stage's rounds (``5_1_trunk_round_3.odb``), the trunk stage's ``5_1_trunk.def`` and the port hold
  list are equal byte for byte.
* The final ``6_final.def`` and ``6_final.v`` are equal byte for byte; ``6_final.odb`` is not (MD5
  41111bc7… against 10ad3cfe…), nor is the GDS, whose library and structure dates differ. With those dates
  set to zero the GDS streams are equal.

The ECO stage of ``eco/decode_hold`` at c17efc0 on r17's base (``make eco-metal``, 1,503 s) passed its base check
and its change file's digest, and gave a ``6_final.def`` and ``6_final.v`` equal byte for byte to r18's (below),
and views (``make views-build``) equal to the committed ones.

So the base's identity is its DEF, not its ``.odb``: ``scripts/base_check.py`` compares the SHA-256 of the DEF
that OpenDB writes from ``6_final.odb``, of ``6_final.v`` and of the GDS with zeroed dates, with every base
stage input, the thread count, the excluded cells and the tool versions, against ``base/v1_2.manifest`` (written
from the v1.2 tag and r16). ``make base-check`` on r17's build: ``base_check: PASS base layers are release
1.2's`` (47 inputs, 2 settings, 2 tools, 3 results). With ``NUM_CORES=8`` it fails (``DIFFERS setting
NUM_CORES: 8, the manifest has 10``). Change files name the base by the same DEF digest.

r18: the change on r16's base
-----------------------------

The register's cone was read first on r16's final database at SS, ``func``, with OpenSTA on the extracted SPEF
(``eco/decode_hold/README.rst``): the keep select ``_35112_`` of bits 0 to 3 at +501.8 ps, bit 4 at +262.4 ps,
every D pin's worst path from the reset register at +262.4 to +327.6 ps. ``eco/decode_hold/map.py`` wrote the
change from r16's database and a synthesis of ``rtl/``, and showed by truth tables over the cone's 13 registers
that the five D functions with the change equal the new netlist's.

**Attempt 1** (``make eco-metal ECO=eco/decode_hold NUM_CORES=10``, 1,833 s): five cells of spare module 53,
with the NOR2 reading ``decoder.done_valid``'s ``QN`` net ``_00596_`` directly. The route ended with 0
violations (1,275 s), but the stage's own timing stopped it::

    eco_metal timing after SS func: setup -65.9 ps, hold 33.4 ps
    eco_metal timing: FAIL setup -65.9 ps at SS in func

The worst path ran from ``decoder.done_valid`` through eight gates of the lookup to
``lookup.entry_slot_decoded[0]``: the flop's ``QN`` took 203 ps and the next inverter 122 ps, since the net
had grown by the 115 um from the decoder (x 139 um) to module 53 (x 24 um). The cause is the load, not the
gates: ``done_valid`` feeds the lookup's critical paths. The term's own paths had +366 ps.

**Attempt 2** (a985343): ``decode_done`` goes to module 53 through the buffer of spare module 16, which lies
within the bounding box of ``_00596_``'s pins, so that net gains a short stub only. The stage (1,414 s, the
synthesis current) ended::

    base_check: PASS base layers are release 1.2's
    eco_metal: spares taken: spare_16_buf, spare_53_nor2, spare_53_inv0, spare_53_inv1, spare_53_ao22, spare_53_nand2
    eco_metal: 12 nets touched: _00596_, _00597_, _02177_, _35112_, eco_decode_count, eco_decode_count_n,
      eco_decode_done_n, eco_decode_keep, eco_decode_span4, eco_decode_span4_count_n, spare_16_tie_net, spare_53_tie_net
    eco_metal_route: route 1 ended, 0 nets unwired for pin access
    cells: 159832 in the base, 0 added, 0 removed, 0 resized, 0 moved or turned (fill included)
    rerouted nets: 12, 0 without wiring
    other nets: 50177, 0 with wiring moved by the router
    trunk nets (FIXED wiring in the base): 220, 0 changed
    special net VDD: 55762 shapes, 0 gone, 0 new
    special net VSS: 56549 shapes, 0 gone, 0 new
    result PASS

The detailed route took 975 s (4 violations after the first pass, 0 after the second). The rule check read 0 / 0
/ 0 / 0 and the trunk joins 113 allowed, 0 not allowed, 220 of 220 connected. The stage's own timing, each corner
and mode in a session of its own:

==========  ===================  ===================
corner      before (r16)         after (r18)
==========  ===================  ===================
SS func     +16.7 / +33.4        +16.7 / +33.4
SS shift    +715.3 / +28.7       +715.3 / +29.9
TT func     +152.2 / +21.1       +152.4 / +21.1
TT shift    +791.7 / +19.5       +791.7 / +19.6
FF func     +206.2 / +8.6        +206.2 / +8.6
FF shift    +835.9 / +7.3        +835.9 / +7.9
==========  ===================  ===================

(setup / hold in ps). At the timing point, SS ``func``: the worst path through the keep select (``_66498_``)
went from +501.8 to +447.9 ps; through the new AO22 (``spare_53_ao22``) it is +399.1 ps from
``decoder.done_valid``; through the new NAND2 into bit 4, +533.2 ps. Hold at FF through them: +83.9 and +38.5 ps.
The D pins' worst paths are still the reset's (+262.3 to +327.2 ps).

The views were rebuilt from r18's database (``make views-build``) and committed (df9490d): the abstract's pins,
size and pin order equal release 1.2's (``abstract_compare: PASS``), 11 of its obstruction rectangles on M5 and M6
differ where the 12 nets run, and 2,479 value rows of the SS model changed, by at most 3.8 ps. ``signoff run
signoff/glc_eco_decode_hold.toml -j 4`` on r18 (without ``--record``) passed every check but ``record``, which
found no row for the configuration yet::

    SIGNOFF FAIL glc-eco-decode-hold (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

``frozen`` held base layers, pins, pin order, outline, ports, clock tree and V7 to M9 with 0 changes; ``equiv``
proved 9,696 of 9,696 registers' next states and 417 of 417 outputs against ``rtl/``'s synthesis; ``rebuilt``
found the committed views equal. ``make release-checks`` on r18 passed (exit 0): scan shift on 17 chains with
the changed netlist, four-state reset, spares with the record (6 in use), rule check, trunk joins, spine, model
comparison, abstract comparison, skew and pictures. ``make eco-layers`` counted the altered wiring on M1 to M6 and
the vias VIA12 to VIA56; M7, V6 and above are untouched.

r19: the release run
--------------------

r19 is a clean clone of df9490d (tagged ``v1.3`` after the run) with its own ``build/``. One ``make signoff
NUM_CORES=10 SIGNOFF_ARGS=--record`` ran start to end without a stop or a change and ended with **exit status 0**
after 8,587 s. Then ``signoff run signoff/glc_eco_decode_hold.toml --release --out build/signoff/release`` on that
build ended with exit status 0 after 500 s. The machine ran r17's ECO and CI beside it for part of the time.

Stage times: synthesis 118 s, floorplan 72 s, global placement 251 s, placement 75 s, tree 278 s, global route
379 s, trunk 2,455 s, port hold 102 s, route 1,830 s, repair 91 s, ends 3 s, final 201 s; the change's synthesis
85 s and its metal stage 1,113 s (detailed route 747 s: 97 violations after the first pass, 0 after the fourth).

The ECO stage::

    base_check: compared 47 inputs, 2 settings, 2 tools, 3 results with v1_2.manifest
    base_check: PASS base layers are release 1.2's
    eco_metal: spares taken: spare_16_buf, spare_53_nor2, spare_53_inv0, spare_53_inv1, spare_53_ao22, spare_53_nand2
    eco_metal: 12 nets touched: _00596_, _00597_, _02177_, _35112_, eco_decode_count, eco_decode_count_n,
      eco_decode_done_n, eco_decode_keep, eco_decode_span4, eco_decode_span4_count_n, spare_16_tie_net, spare_53_tie_net
    eco_metal_fill: FILLER_69_1868 back to FILLERxp5_ASAP7_75t_R from the refill's choice
    cells: 159832 in the base, 0 added, 0 removed, 0 resized, 0 moved or turned (fill included)
    rerouted nets: 12, 0 without wiring
    other nets: 50177, 0 with wiring moved by the router
    trunk nets (FIXED wiring in the base): 220, 0 changed
    special net VDD: 55762 shapes, 0 gone, 0 new
    special net VSS: 56549 shapes, 0 gone, 0 new
    result PASS

Its own timing equals r18's (table above), and its ``6_final.def`` equals r18's and its base's ``6_final.def``
r16's and r17's, byte for byte. Rule check 0 / 0 / 0 / 0; trunk joins 113 allowed, 0 not allowed, 220 of 220
connected.

Sign-off with ``--record`` (in ``make signoff``)::

    SIGNOFF PASS glc-eco-decode-hold: 30 passed; not applicable: antenna, levels, faults, record

The release run::

    SIGNOFF PASS glc-eco-decode-hold: 31 passed; not applicable: antenna, levels, faults

with ``release`` true in its report and ``record`` within 2% of the rows just written. ``frozen``: base layers,
pins, pin order, outline, ports, clock tree, V7, M8, V8 and M9 with 0 changes against r19's own base; ``equiv``:
9,696 of 9,696 registers and 417 of 417 outputs against ``rtl/``; ``rebuilt``: the committed views equal the ones
built from the changed layout. The project's checks in the same ``make signoff`` passed: product patch (the
patched copy is ``rtl/``), the record of used spares, scan shift (17 chains, 4,482 ``scan_out`` cycles, zero
delay and SDF), four-state reset on the RTL and the changed netlist, spares with the record (6 in use, every other
spare tied), rule check, trunk joins, spine check, model comparison (40 rows), abstract against release 1.2's
(pins, size, pin order equal), skew 66.3 ps, SLVT 0%, outline, and the pictures.

=====================  ================================  ================================
figure                 r19 (release 1.3)                 r16 (release 1.2)
=====================  ================================  ================================
setup ``func``         SS +16.7, TT +152.4, FF +206.2    SS +16.7, TT +152.2, FF +206.2
setup ``shift``        SS +715.3, TT +791.7, FF +835.9   SS +715.3, TT +791.7, FF +835.9
hold ``func``          SS +33.4, TT +21.1, FF +8.6       SS +33.4, TT +21.1, FF +8.6
hold ``shift``         SS +25.4, TT +21.1, FF +8.6       SS +25.4, TT +21.1, FF +8.6
core skew              66.3 ps                           66.3 ps
insertion at SS        mean 252.2 ps                     mean 252.1 ps
clock slew, port skew  55.0 ps, 27.8 ps                  55.0 ps, 27.8 ps
IR drop                VDD 2.38%, VSS 2.60%              VDD 2.38%, VSS 2.60%
wire, vias             560,209 um, 579,878               560,069 um, 579,800
DRC                    0 beyond 53,262 stock markers     0 beyond 53,252
cells                  48,980 placed, 7,633 um2          48,980, 7,633 um2
utilization routed     54.18%                            54.18%
power                  85.21 mW                          85.21 mW
rule check             0 / 0 / 0 / 0                     0 / 0 / 0 / 0
trunk joins            113 allowed, 0 not allowed        113 allowed, 0 not allowed
=====================  ================================  ================================

The ``record`` rows are in ``runs/signoff.csv`` under ``glc-eco-decode-hold``. Every hold figure is at least +6 ps in both modes at all three corners. Pictures:
``r19_routed.png`` (the final GDS), ``r19_trunk.png`` and ``r19_spares.png``, where the spares in use (module 53
among the ring node's registers, module 16's buffer in the decoder) are drawn in red.

CI: ``.ci/run`` with an empty HOME on a clean clone of df9490d ended with status 0 in 896 s, before the tag was set.
