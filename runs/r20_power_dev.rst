Run r20: release 2.0 development build (macro clock gates)
==========================================================

Run r20 is the development build of release 2.0's inputs in the working checkout:
``make final`` and ``make views`` at 10 threads on the flow inputs of 495f836
(the last flow input commit before the run; later commits before the views
commit 18089d9 changed only documents), then ``make -k signoff-run release-checks
SIGNOFF_ARGS=--record``. It is not a clean-checkout run and not the release. The
run was started four times. The first three stopped or were stopped at the stages
named below, and their fixes are in the inputs of the fourth.

Cause and fix
-------------

The breakdown of release 1.3 (``r19_power_breakdown.txt``) put 72.32 of run r19's
85.21 mW in the macros. Of that, 33.00 mW is the fixed figure of the specification's
power budget and 37.08 mW is the fakeram views' clock pin energy, 1.345 pJ on each
edge whether the chip enable is high or not. The macros whose enable is low on most
cycles are the four encoded banks (3.3%) and the two tag RAMs (7%), and their clock
pins spent 16.3 mW on idle cycles. The standard cells took 12.89 mW in all.

The fix is one RTL change (0cc5e7e): each of those six macros is clocked through a
``glc_clock_gate`` enabled by its own chip enable, with ``scan_en`` on the test
enable. The tree script makes such a gate the macro's leaf driver.

============================================  ===========================  ==========
attempt                                       tree-stage estimate          result
                                              (corrected, mW)
============================================  ===========================  ==========
r19, release 1.3 (calibration)                85.21 (84.56 + 0.65)         85.21 signed off
gates as leaf drivers under the macro groups  68.88                        stopped at global route
LVT gates under the macro groups              not estimated                stopped after the tree
gates under a gate tap, LVT gates             68.86                        stopped, outline grew
same, tile height fixed (this run)            68.96                        **68.89** signed off
============================================  ===========================  ==========

The tree-stage estimate of this run read 68.96 mW after correction against sign-off's
68.89 mW, 0.07 mW apart.

Stops on the way:

* First start: the macro-input hold stage walked through the new gates from a hold
  cell to the macro's ``clk`` pin and stopped (``key
  "encoded_store.encoded_bank\[0\].data.macro/clk" not known in dictionary``). A clock
  gate now ends a cone as a register does, since its enable has a hold check of its
  own (8109427). The same tree put the gated macros 5 to 37 ps after their feeders,
  with every driver at its largest size (an ``ICGx4`` is 37 ps slower than a
  ``BUFx12f`` at 23 fF at SS).
* Second start: the gates took LVT sizes with the strong clock stage under the same
  groups. Tag RAM 0 still read 3.0 ps after its feeders at the fastest gate, and the
  run was stopped after the tree stage.
* Third start: each gated macro hangs on a gate tap of its half with an LVT gate
  (``ICGx4``, ``ICGx5p33DC``, ``ICGx8DC``) in place of the group and leaf buffers.
  All 13 macros then read 13.4 to 21.7 ps ahead of their feeders by the placement
  estimate. CI's floorplan of the same RTL came out at 293.376 x 146.688 um,
  since the floorplan sized the die from the cell area and the gates add 28 um2.
  The run was stopped in the trunk stage.
* Fourth start (this run): ``GLC_TILE_HEIGHT`` holds the die at 292.864 x 146.432 um
  (495f836). The floorplan reads 52.00% at its own stage and the outline script
  52.07%.

Figures
-------

From this run's sign-off (``SIGNOFF PASS glc: 29 passed; not applicable: frozen,
antenna, levels, faults, record``) and the project's scripts on its final database.

========================  ===================================  ==================
figure                    r20                                  r19 (release 1.3)
========================  ===================================  ==================
power                     **68.89 mW** (goal at most 76.69)    85.21 mW
macros                    55.98 mW                             72.32 mW
standard cells            12.92 mW                             12.89 mW
setup ``func``            +10.1 / +156.8 / +213.1 ps           +16.7 / +152.4 /
(SS / TT / FF)                                                 +206.2 ps
setup ``shift``           +712.2 / +789.6 / +831.5 ps          +715.3 / +791.7 /
                                                               +835.9 ps
hold ``func`` and         +28.8 / +19.2 / **+0.6** ps          +33.4 / +21.1 /
``shift`` (SS / TT / FF)                                       +8.6 ps
core skew                 66.2 ps (own script)                 66.3 ps
macro lead                4.7 to 13.6 ps ahead of feeders      5.7 to 24.9 ps
static IR drop            VDD 0.75%, VSS 0.73%                 VDD 2.38%,
                                                               VSS 2.60%
utilisation               52.07% at floorplan, 54.28% routed   51.92%, 54.18%
wire, vias                570,058 um, 588,504                  560,209 um
router, DRC, LVS          0, 0 beyond 53,211 stock, clean      0, 0, clean
SLVT share                0%                                   0%
rule check                0 / 0 / 0 / 0, 235 trunk nets        0 / 0 / 0 / 0
trunk joins               104, 0 not allowed                   113, 0
abstract                  pins, size and pin order equal 1.3   equal 1.2
spares                    **53 modules**, 636 cells, 15.47 um  54 modules,
                          worst register, 16.44 um worst pin   15.2 um, 16.6 um
                          group
========================  ===================================  ==================

The drop fell because release 1.3's worst point was the supply pin of tag RAM 0
(18.2 mV on VSS), a small macro whose clock pin drew 2.85 mW on every cycle. With
the tag RAMs gated, the worst point is the index table's (5.1 mV).

What is open
------------

* Hold at FF is +0.6 ps, under the specification's +6 ps. It is the only path class
  under +6 ps: the fill data into the write data of encoded bank 0 (+0.6 ps) and
  bank 3 (+4.8 ps). Every other macro input reads +6.6 ps or more at FF. The
  feeding flop (behind a clone of ``encoded_store.fill_gate``) is clocked at
  141.2 ps and the bank at 160.8 ps at FF, so the gated bank is 20 ps late against
  that flop at FF while it is 10.3 ps early against the mean of its feeders at SS.
  On the macro's side the west gate tap drives the six gates over the west half
  of the macro row (56 fF, 46.4 ps at FF), a wire-heavy stage whose delay shrinks
  less from SS to FF than the cells on the register's side. The hold repair had held
  these inputs at its 15 ps margin by the global-route estimate. The fix, not yet made, belongs before the route: a larger
  hold margin on the inputs of gated macros in that stage, or a larger lead for
  gated macros.
* The spare placement gives 53 modules on this placement, one fewer than release
  1.3's 54, with every register and macro pin group still within 20 um. The module
  count follows the placement. A floor of 54 modules is not yet in the script.
* This is a development build. The release run (a clean checkout, ``make signoff``
  with no settings), the base manifest written from it, and the trial change on the
  new base were not run.

The breakdown of this run is ``r20_power_breakdown.txt``. The layout picture is
``r20_routed.png``.
