Run r25: the flush and counter layout finished
==============================================

Run r25 finishes the layout of run r24 (``runs/r24_flush_counters.rst``), whose ``make signoff`` failed the
project's ``figures`` and ``trunk-joins`` checks. The RTL, the constraints and every stage up to the trunk stage
are r24's. Two flow mends of 600df36 run from the trunk stage on:

* **Trunk confirm stage.** ``make trunk_confirm`` (``flow/scripts/trunk_confirm.sh``) runs after the trunk stage.
  It reads the trunk database with ``scripts/trunk_joins.py`` as well as the rule check. Each net that either check
  names is routed again alone, with the windows of all its pins cut apart. After two passes, a net that still fails
  stops the stage.
* **Trunk-joins after the route.** The route stage runs ``trunk_joins.py`` on ``5_2_route.odb`` before fill.
* **Shared hold cells.** The route stage's shared-hold step now takes out a shared hold cell that it cannot size
  to the margin, even where other ends need its delay. Each input behind it, and each other end that falls below
  the margin without it, gets a delay cell of its own. A macro input still behind two hold cells stops the stage.

How it was built
----------------

It ran in r24's clone (``/var/cache/glc-r24``, the same path), at 10 threads. A stage's stamp hashes its
inputs' contents, the command-line settings and the checkout's path, so the stages whose inputs were unchanged
kept r24's results. It ran in two passes.

========  ==========  ==============================================================================================
pass      commit      what ran, and the result
========  ==========  ==============================================================================================
first     600df36     ``make views``: synthesis to the trunk stage read their inputs unchanged; ``trunk_confirm``
                      (452 s), ``port_hold`` (136 s), ``route`` (5,378 s), ``eco`` (183 s), ``ends`` (5 s), ``final``
                      (369 s) and the views ran (7,061 s in all). ``make views-commit`` and ``make base-manifest``
                      then wrote the views and ``base/v2_1.manifest``
second    54a8f79     the views and manifest of the first pass committed. ``make signoff SIGNOFF_ARGS=--record``: no
                      stage reran, the views were built again, ``SIGNOFF PASS glc: 29 passed`` and every project
                      check passed (4,325 s for the pass)
========  ==========  ==============================================================================================

CI (``.ci/run`` with an empty ``HOME``, a clean clone of 54a8f79) passed in 40 min, beside the second pass. On aadad50, which
adds this record, ``runs/signoff.csv`` and the README, ``signoff run signoff/glc.toml --release`` in the same
clone ended ``SIGNOFF PASS glc: 30 passed`` (27 min). ``make base-check`` passed against ``base/v2_1.manifest``
(51 inputs, 2 settings, 2 tools and 3 results equal).

The first pass was not one build from an empty folder: synthesis to the trunk stage come from r24's clean-clone
build of 0fd92c5, whose stage inputs are those of 600df36 (the stamps say so, and ``make base-check`` compares
them by content).

The two mends in the run
------------------------

The confirm stage's first read of the trunk stage's database (r24's) gave what sign-off's check gave on r24::

    trunk_confirm: repair pass 1 for clock_tap_3_group_18_net

    clock_tap_3_group_18_net: 9 shapes on M2/M3/M4/M5 at (116.521 40.099) (117.333 40.427) join lookup_slot_entry_10_result_gate_gate_cell_clone_5/CLK, lookup_slot_entry_26_result_gate_gate_cell_clone_5/CLK; pins chained with gaps up to 0.598 um
    clock_tap_3_group_18_net: lookup_slot_entry_11_result_gate_gate_cell_clone_4/CLK, lookup_slot_entry_30_result_gate_gate_cell_clone_5/CLK outside the group that holds the most pins

The four clock-gate pins of that cluster lie under 0.3 um from one another in a chain (slot entry 11's pin is
0.148 um from entry 10's and 0.22 um from entry 26's). Their windows were therefore kept whole, and the router joined entries
10 and 26, 0.598 um apart, by an M2 wire through entry 11's window. The repair round (router session 7,
``5_1_trunk_route_6.log``) routed the net alone with every window cut and ended with 0 violations. The second read
passed::

    groups of shapes on M1/M2/M3/M4/M5 that touch two or more pins of their net: 104
      allowed, pins chained under 0.3 um (shared via stack region): 104
      not allowed, a link of 0.3 um or more: 0
    trunk nets whose metal shapes do not join all their pins in one group: 0
    trunk_confirm: trunk-joins and the rule check pass after repair pass 1

The route stage's read of ``5_2_route.odb`` gave ``trunk_joins: 104 joins, 0 not allowed, 0 nets not connected,
PASS``. On r24's ``5_2_route.odb`` the same read fails (exit 1), as it does on r24's trunk database.

The shared-hold step (``5_2_route.log``) took out both shared cells. It gave every input behind them a delay cell
of its own, banks 0 and 1 included::

    macro hold shared: hold12660 taken out (53.2 ps), 2 other ends behind it
    macro hold shared: encoded_store.encoded_bank[1].data.macro/addr_in[4] behind hold12660 at -6.8 ps without it, delay cell HB1xp67_ASAP7_75t_L in front of it, hold 17.1 ps at FF, setup 207.9 ps at SS
    macro hold shared: encoded_store.encoded_bank[0].data.macro/addr_in[4] behind hold12660 at 1.7 ps without it, delay cell HB1xp67_ASAP7_75t_L in front of it, hold 20.4 ps at FF, setup 168.7 ps at SS
    macro hold shared: 4 inputs behind more than one hold cell, 2 hold cells removed, 8 cells resized or inserted, 0 inputs still over

Another copy of the step was run on r24's global-route database with the new branch switched off. It stopped, as
it must: ``macro hold shared: inputs still behind more than one hold cell``, naming r24's four inputs.

Figures
-------

These come from the second pass's sign-off (``runs/signoff.csv``) and the project's scripts on its final
database. They are set against r24:

=====================  ================================  ================================
figure                 r25 (54a8f79)                     r24 (0fd92c5)
=====================  ================================  ================================
power                  68.97 mW (macros 55.97)           68.97 mW (macros 55.97)
setup ``func``         SS +14.6, TT +156.0, FF +215.7    SS +12.3, TT +158.6, FF +217.2
setup ``shift``        SS +696.6, TT +779.7, FF +827.5   SS +697.6, TT +780.3, FF +827.5
hold ``func``          SS +33.7, TT +20.7, FF +8.1       SS +34.4, TT +20.9, FF +8.3
hold ``shift``         SS +25.1, TT +20.7, FF +8.1       SS +24.8, TT +20.9, FF +8.3
core skew              63.4 ps (own script)              64.2 ps
macro lead             4.8 to 16.9 ps                    4.7 to 17.1 ps
IR drop                VDD 0.78%, VSS 0.73%              VDD 0.78%, VSS 0.73%
utilization            52.21% floorplan, 54.04% final    52.21% floorplan, 54.04% final
wire                   569,068 um                        569,058 um
worst slew at SS       314.7 ps (limit 320)              313.5 ps
rule check             0 / 0 / 0 / 0                     0 / 0 / 0 / 0
trunk joins            104, 0 not allowed                106, 1 not allowed
macro inputs behind    0                                 4
more than 1 hold cell
spares                 54 modules, 648 cells             54 modules, 648 cells
=====================  ================================  ================================

The router left 0 violations. DRC found nothing beyond the 53,073 stock markers on the 90 of 450 windows that the
deck runs. LVS is clean (0 opens of 50,771 nets, 0 shorts). The function checks match r24's, since the RTL is
the same:

* coverage 99.8% of lines and 99.6% of branches;
* mutants 29 of 30 and 19 of 20, survivors 6 and 106;
* gate-level simulation 24 of 24, and equivalence.

The project's scripts all passed:

* skew and macro lead, SLVT share (0%) and outline, in ``figures``;
* the layout, trunk and spare pictures;
* the rule check and trunk-joins;
* spares (registers at most 15.35 um from a spare flop, pin groups at most 16.80 um from a module, none in use);
* scan shift on the final netlist (17 chains);
* four-state reset on RTL and netlist;
* the spine check, the model comparison at SS and FF, and the abstract against release 1.3's.

What was not run
----------------

* The metal-only stage on this base: no change exists for it, and its bad-input cases were not rerun here.
* The DRC deck's other 360 windows.

Known weaknesses
----------------

* ``trunk_confirm.sh`` repeats six lines of ``trunk_rounds.sh``, the rule check's call and the test of its
  output. ``trunk_rounds.sh`` is an input of the trunk stage, so sharing those lines would change its hash and
  rebuild the trunk (101 min in r24).
* Two tests were written into the flow and not into the project's check cases:
  * the confirm stage failing on a bad trunk was seen once, on r24's trunk database;
  * the shared-hold step's stop was seen once, on a copy of the step with the new branch switched off.
