r12, r13 and r13b: the last build without the trunk stage, and the first two with it
===================================================================================

Run r12 (7b3f81c)
-----------------

A clean checkout of 7b3f81c in a clone of its own, ``make signoff NUM_CORES=10`` with the locked limits beside it
and no edit or pull in the clone, from 16:51 to 18:16 UTC (85 minutes). Stage times (s): synth 99, floorplan 72,
global place 181, place 65, cts 266, grt 345, route 1,843, eco 79, ends 2, final 213. The route ended with 0
violations, 560,953 um of wire and 592,268 vias, as r8 to r11.

``make signoff``'s own ``signoff run`` ended::

    SIGNOFF PASS glc: 30 passed; not applicable: frozen, antenna, levels, faults

and the command as a whole ended with status 2 for the rule check alone (``rule-check`` exit 1: trunk 638, padding
0, reserved tracks 0, abstract 0). Every other target passed: figures, pictures, scan shift on the final netlist,
four-state reset, spine check, model comparison. The release run, ``signoff run signoff/glc.toml --release --out
build/signoff/release`` on the same build with 7b3f81c checked out, ended the same with the release bars in force.

Every sign-off figure read equals r10's: setup ``func`` +13.1 / +145.8 / +199.8 ps at SS / TT / FF, ``shift``
+716.8 / +792.7 / +836.7 ps; hold ``func`` +33.6 / +22.1 / +5.6 ps, ``shift`` +6.1 / +11.3 / +5.6 ps; clock skew
61.3 ps, port skew 25.7 ps, clock slew 51.6 ps; IR drop 2.60% on the worse rail; power 85.311 mW; 48,301 placed
cells; DRC 0 beyond the 53,185 stock markers; skew script 61.3 ps; SLVT 0.00%; utilization 51.92% and 53.65%.
``make trunk-breakdown`` on its final database gives r10's table line for line (``runs/r10_trunk_breakdown.txt``).

Since r12 reproduces r10 to the figure, it is the clean-checkout sign-off of 7b3f81c; no release is tagged from it,
since its rule check reads 638.
