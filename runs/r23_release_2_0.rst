Run r23: release 2.0
====================

Run r23 is the release build of release 2.0, in a clean clone, at the release's 10 threads (the Makefile's
default). It ran in three passes in the same clone, each a plain ``make signoff SIGNOFF_ARGS=--record``; a stage
reruns only when the content of its inputs changed (README, Commands).

========  ==========  ==============================================================================================
pass      commit      what ran, and the result
========  ==========  ==============================================================================================
first     f13656d     every stage from synthesis (1 h 47 min to the final GDS), views, sign-off and the project's
                      checks. Sign-off ``SIGNOFF FAIL``: 28 passed, ``electrical`` failed; the ``figures`` check
                      failed; every other project check passed
second    7c3a4ac     the route stage and everything after it (74 min with sign-off and checks), after the fix
                      below. Sign-off ``SIGNOFF FAIL``: 28 passed, only ``rebuilt`` failed, since the committed views
                      were development run r22's; every project check passed
third     59cac30     the views of the second pass committed, ``signoff/pending`` emptied; no stage reran.
                      Sign-off ``SIGNOFF PASS glc: 29 passed``; every project check passed
release   4ded965     documents, ``runs/signoff.csv`` and ``base/v2_0.manifest`` added; ``signoff run signoff/glc.toml
                      --release``: ``SIGNOFF PASS glc: 30 passed`` (12 min); ``make base-check`` PASS. CI on a clean
                      clone of 4ded965 with an empty ``HOME``: passed (13 min). Tagged ``v2.0``. Then ``make
                      signoff SIGNOFF_ARGS=--record`` on 4ded965: no stage reran, ``SIGNOFF PASS glc: 29 passed``,
                      every project check passed, record unchanged (28 min)
========  ==========  ==============================================================================================

First pass: what failed
-----------------------

Sign-off's ``electrical`` check, in every mode and corner::

    slew/func/SS | 1 pins over; worst port_hold_94/A 0.3477 ns (at most 0.32)

``port_hold_94`` is the first hold buffer on ``scan_in[1]``'s path, put at the head of its chain (x = 90 um) by the
route stage. The port buffer ``wire11645`` (``BUFx12f``) stands at the east edge (x = 286 um), so one stage drove
196 um of wire. The ECO stage had reported it from its extraction too (``port_hold_94/A 320.00 347.67 -27.67``).

The project's ``figures`` check::

    FAIL macro encoded_store.encoded_bank[2].data.macro has 1 inputs behind more than 1 hold cell
    FAIL macro encoded_store.encoded_bank[3].data.macro has 1 inputs behind more than 1 hold cell
    FAIL macro encoded_store.tag_ram[0].tags.macro has 2 inputs behind more than 1 hold cell

The macro-input hold stage after global routing had left them (``5_1_grt.log``)::

    macro hold: encoded_store.tag_ram\[0\].tags.macro/addr_in[1] keeps a hold cell behind logic in front of encoded_store.tag_ram\[0\].tags.address\[1\]
    macro hold: left encoded_store.encoded_bank\[2\].data.macro/addr_in[0], no hold cell in the buffer chain in front of the pin

Traced on the final database: tag RAM 0's ``addr_in[1]`` and ``addr_in[4]`` each had the stage's delay cell in
front of the pin and a hold cell (``hold12700``, ``hold12901``) on the output of ``tag_write_set``, with an
inverter and an AO21 between; the encoded banks 2 and 3 share ``addr_in[0]`` through an OA21, behind two hold
cells on ``fill_beat[1]`` with a NAND2 between (``hold12350``, ``hold12351``). The repairs after the tree, held
8 ps further out at the gated macros since b8774cf, put those hold cells on register outputs, where the stage,
which merges only chains that feed macro inputs alone, could not take them.

Fix (7c3a4ac)
-------------

The route stage's first step (``flow/scripts/route_pre.tcl``) now

* takes out, for each macro input still behind more than one hold cell, the hold cells that feed only such inputs;
  sizes the shared one through the delay cells until those inputs have the 15 ps hold margin at FF within 10 ps of
  setup at SS, or takes it out when the other ends behind it keep the margin without it, and then gives the input
  one delay cell of its own (``flow/scripts/macro_hold_shared.tcl``);
* puts a port path's first hold buffer half way between the net's driver and its load when they are more than
  100 um apart.

Run alone on r23's global-route database before the second pass, and then in it (``5_2_route.log``)::

    macro hold shared: hold12350 BUFx2_ASAP7_75t_R -> HB4xp67_ASAP7_75t_R for encoded_store.encoded_bank\[2\].data.macro/addr_in[0], encoded_store.encoded_bank\[3\].data.macro/addr_in[0], hold 20.0 ps at FF, setup through it 245.4 ps at SS
    macro hold shared: hold12700 taken out, other ends behind it at 55.7 ps at least (encoded_store.tag_ram[1].tags.macro/addr_in[1]) less its 15.8 ps
    macro hold shared: encoded_store.tag_ram\[0\].tags.macro/addr_in[1] delay cell HB1xp67_ASAP7_75t_L in front of it, hold 18.3 ps at FF, setup 335.5 ps at SS
    macro hold shared: 4 inputs behind more than one hold cell, 3 hold cells removed, 3 cells resized or inserted, 0 inputs still over
    route_pre: 6 port paths with the first buffer half way to their driver

The hold figures there are in the flow's SDC mode, with 16 ps of hold uncertainty at the gated macros.

Figures before and after
------------------------

=================================  ==========================  ==========================
figure                             first pass (f13656d)        second pass (7c3a4ac)
=================================  ==========================  ==========================
ECO stage, before its swaps        SS setup -4.5, FF hold 4.3  SS setup -6.1, FF hold 4.6
ECO stage hold swaps               13                          14
setup ``func`` SS / TT / FF (ps)   +10.4 / +152.8 / +217.8     +11.7 / +154.3 / +218.8
hold ``func`` SS / TT / FF (ps)    +30.3 / +21.5 / +8.2        +28.6 / +22.3 / +8.1
worst slew at SS                   348 ps at port_hold_94/A    280 ps (limit 320)
macro inputs behind > 1 hold cell  4                           0
power (``power_mw``)               68.869 mW                   68.869 mW
core skew (own script)             62.3 ps                     61.4 ps
spare modules                      54                          54
trunk joins                        111 allowed, 0 not          111 allowed, 0 not
rule check                         0 / 0 / 0 / 0               0 / 0 / 0 / 0
=================================  ==========================  ==========================

Hold at FF is fill data of the index table in both (``decoder.index_write_data[3]`` and ``[22]`` into
``vertex_store.index_table.macro/wd_in``). IR drop VDD 0.75%, VSS 0.73% in both. The second pass's sign-off
items and the project's checks are those of the release; see ``doc/release_2.0.rst``.
