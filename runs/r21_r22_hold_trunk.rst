Runs r21 and r22: hold into the gated macros, and the trunk stage's repair pass
===============================================================================

Both are development builds of release 2.0's inputs in the working checkout at 10 threads, ``make final`` and
(r22) ``make views``. Neither was signed off: their build folder did not survive to a later session, so the
figures below are the ones the stage logs and the project's checks printed while each run stood. The release run
(``r23_release_2_0.rst``) rebuilt r22's inputs from a clean checkout and is the one signed off.

Run r21
-------

Flow inputs of b8774cf: the gated macros' clock pins get 16 ps of hold uncertainty in the
flow's own SDC mode (specification, Repairs before and after routing).

* The ECO stage's extraction read the gated macros' inputs at +8.46 ps or more at FF (r20 signed off +0.6 ps on
  encoded bank 0's fill data). The worst input was then an ungated vertex bank's write data
  (``vertex_store`` bank [0][0] ``wd_in[34]``) at +4.25 ps.
* The ECO stage's hold swaps (``flow/scripts/hold_swap.tcl``, d3397a1), run again on r21's routed database: 13
  LVT registers that feed macro write data straight went to RVT; FF hold +4.2 to +8.2 ps, SS setup +10.1 ps
  unchanged.
* Spare check: 54 modules, worst register 16.72 um and worst macro pin group 16.59 um from a module, PASS.
  ``make abstract-compare`` PASS.
* ``make rule-check``: FAIL, 1 trunk segment off M6/M7. The trunk stage had left one M2 wire of
  ``clock_tap_1_group_1_net`` across two clock-gate CLK pins (0.54 um wide, 0.11 um apart across, 0.23 um
  along), 0.66 um past either pin. The second repair pass now cuts the windows of trunk pins under 0.3 um apart
  as well (68ad73f); that round run again alone on r21's first-pass database gave 0 router violations and 0 trunk
  segments off M6/M7.

Run r22
-------

Flow inputs of 677dcda (r21's plus the trunk fix), the views committed in f13656d.

* Trunk stage: clean after the second repair pass.
* ECO stage, on its own extraction: before, SS setup -4.5 ps and FF hold +4.3 ps; 13 hold swaps; after, SS setup
  +10.4 ps and FF hold +8.2 ps.
* Rule check in the views (``views/glc_rule_check.rpt``): 0 / 0 / 0 / 0 over 224 trunk nets.
* Not run on r22: sign-off, the release checks, the power check and the layout picture.
