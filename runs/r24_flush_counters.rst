Run r24: base layers with the flush and counter repairs
=======================================================

Run r24 builds new base layers from ``rtl/`` with the two RTL repairs of 5ac5959: intake waits for the flush
request to fall, so a ``FLUSH`` write that the ring node joins after the drop covers every block fetched before
it, and requests that find their block decoding while the allocating request's lookup is open are counted when
that lookup returns. The flow, the constraints and the tile are release 2.0's. It is a clean clone at the
release's 10 threads, built by ``make signoff SIGNOFF_ARGS=--record`` in two passes in the same clone.

========  ==========  ==============================================================================================
pass      commit      what ran, and the result
========  ==========  ==============================================================================================
first     5ac5959     every stage from synthesis to the final GDS (the route stage took 91 min, slowed in its
                      first iteration by a second build on the machine), then the views. Stopped at the start of
                      sign-off, once the views were built, since the committed views were release 2.0's and
                      ``rebuilt`` had failed; nothing else was read from this pass
second    0fd92c5     the views of the first pass committed; no stage reran. Sign-off ``SIGNOFF PASS glc: 29
                      passed``. The project's ``figures`` and ``trunk-joins`` checks failed, every other project
                      check passed, so ``make signoff`` ended with an error (62 min for the pass)
========  ==========  ==============================================================================================

CI (``.ci/run`` with an empty ``HOME``, a clean clone of 0fd92c5) passed in 35 min on a loaded machine, with the
supply-grid check on the legalised copy and its three bad placements. On 1460817, which adds the record, the
manifest and documents, ``signoff run signoff/glc.toml --release`` in the same clone ended ``SIGNOFF PASS glc: 30
passed`` (20 min), and ``make base-check`` passed against ``base/v2_1.manifest``.

Figures
-------

From the second pass's sign-off (``runs/signoff.csv``) and the project's scripts on its final database, against
release 2.0 (run r23):

=====================  ================================  ================================
figure                 r24 (0fd92c5)                     2.0 (r23)
=====================  ================================  ================================
power                  68.97 mW (macros 55.97)           68.87 mW (macros 55.95)
setup ``func``         SS +12.3, TT +158.6, FF +217.2    SS +11.7, TT +154.3, FF +218.8
setup ``shift``        SS +697.6, TT +780.3, FF +827.5   SS +610.0, TT +720.7, FF +786.0
hold ``func``          SS +34.4, TT +20.9, FF +8.3       SS +28.6, TT +22.3, FF +8.1
hold ``shift``         SS +24.8, TT +20.9, FF +8.3       SS +28.6, TT +22.3, FF +8.1
core skew              64.2 ps                           61.4 ps
macro lead             4.7 to 17.1 ps                    5.0 to 15.7 ps
IR drop                VDD 0.78%, VSS 0.73%              VDD 0.75%, VSS 0.73%
utilization            52.21% floorplan, 54.04% routed   52.07% floorplan, 53.94% routed
synthesised cells      44,215                            43,746
wire                   569,058 um                        569,242 um
worst slew at SS       313.5 ps (limit 320)              280 ps
rule check             0 / 0 / 0 / 0                     0 / 0 / 0 / 0
trunk joins            106, 1 not allowed                111, 0 not allowed
macro inputs behind    4                                 0
more than 1 hold cell
spares                 54 modules, 648 cells             54 modules, 648 cells
=====================  ================================  ================================

Router 0 violations, DRC nothing beyond the 53,021 stock markers on the windows that the deck runs, LVS clean
(0 opens of 50,769 nets, 0 shorts). The function checks on the new RTL passed with the design's own bench:
coverage 99.8% of lines and 99.6% of branches, mutants 29 of 30 and 19 of 20, gate-level simulation on the
synthesised and final netlists. The flush and counter bench is an extra bench, which a sign-off run counts in
coverage and mutants (verification plan, Flush and counter bench). The project checks that passed: skew, macro
lead, SLVT share and outline (in ``figures``, which failed only on the hold cells), the layout, trunk and spare
pictures, the rule check, spares, scan shift on the final netlist (17 chains), four-state reset on RTL and
netlist, the spine check on the abstract, the model comparison at SS and FF, and the abstract against release
1.3's (833 pins, size and pin order equal).

What failed
-----------

The project's ``figures`` check::

    FAIL macro encoded_store.encoded_bank[2].data.macro has 2 inputs behind more than 1 hold cell
    FAIL macro encoded_store.encoded_bank[3].data.macro has 2 inputs behind more than 1 hold cell

The route stage's shared-hold step (``5_2_route.log``) found the four inputs and could not clear them::

    macro hold shared: hold12660 BUFx2_ASAP7_75t_R -> HB4xp67_ASAP7_75t_R for encoded_store.encoded_bank\[2\].data.macro/addr_in[4], encoded_store.encoded_bank\[3\].data.macro/addr_in[4], hold 0.3 ps at FF, setup through it 448.7 ps at SS
    macro hold shared: hold12660 kept, encoded_store.encoded_bank[1].data.macro/addr_in[4] behind it at 36.6 ps less its 53.2 ps
    macro hold shared: 4 inputs behind more than one hold cell, 2 hold cells removed, 6 cells resized or inserted, 4 inputs still over

Banks 1, 2 and 3 share ``addr_in[4]`` (and ``addr_in[6]``) behind one hold cell. Bank 1 needs that cell, so the
step keeps it and gives banks 2 and 3 a delay cell of their own in front of the pin, which leaves them behind
two. The step has no branch that takes the shared cell out and gives every input behind it, bank 1's as well,
a delay cell of its own. Every hold figure is still at least +6 ps; the failing rule is the plan's one delay cell
per macro input.

The project's ``trunk-joins`` check::

    clock_tap_3_group_18_net: 9 shapes on M2/M3/M4/M5 at (116.521 40.099) (117.333 40.427) join lookup_slot_entry_10_result_gate_gate_cell_clone_5/CLK, lookup_slot_entry_26_result_gate_gate_cell_clone_5/CLK; pins chained with gaps up to 0.598 um
    clock_tap_3_group_18_net: lookup_slot_entry_11_result_gate_gate_cell_clone_4/CLK, lookup_slot_entry_30_result_gate_gate_cell_clone_5/CLK outside the group that holds the most pins

One trunk net of the lookup's result gates has a join below M6 between two pins 0.598 um apart, over the 0.3 um
allowance, and the script finds two of its pins outside the group of shapes that holds the most pins. The net's
groups, printed with the script's own functions on the final database after the run, show why::

    8 shapes on M1/M2/M3: lookup_slot_entry_10_..._clone_5/CLK, lookup_slot_entry_11_..._clone_4/CLK, lookup_slot_entry_30_..._clone_5/CLK
    42 shapes on M1 to M7: clock_tap_3_group_18/Y, lookup_slot_entry_10_..._clone_5/CLK, and three more pins

The pins of slot entries 11 and 30 are reached by a branch on M1 to M3 that starts at the pin of slot entry 10,
so those two pins hang on another cell's pin shape and not on a via stack of their own from the trunk. That is
why sign-off's routing and LVS checks find no open net, and why the rule check, which takes every shape within
0.5 um of a pin as a via stack, counts 0 trunk shapes off M6/M7. The trunk stage ended with its rule check clean
(``trunk_rounds: no trunk shape off M6/M7 after repair pass 0``). A first reading after the run put the branch
on the route stage; ``scripts/trunk_joins.py`` run later on the trunk stage's own database (``5_1_trunk.odb``)
and on ``5_2_route.odb`` gives the same two lines as above on both, so the trunk stage's router made the joins,
inside the whole windows that pins under 0.3 um apart keep: the pin of slot entry 11 lies under 0.3 um from both
joined pins, and its window bridges the cut between them.

Neither failure was repaired in this run: each needs the route stage or the trunk stage run again, and both are
listed as open in the README.
