r8: the route stage repaired to margin, and release 1.0
=======================================================

Run r8 is ``make signoff NUM_CORES=12`` from a clean checkout of commit f682932 (RTL e52d668) in a clone of its
own. Its sign-off found two faults of the netlist and the GDS that the stages after routing make; their fixes were
committed (4f1a041, bee7497, 101f7a6, e689734, e87c951) and pulled into the same clone, and ``make signoff`` ran
again there each time. Each stage hashes the content of its inputs, so the stages through the route did not run
again (their logs say "inputs unchanged"): the routed block is the one of f682932 throughout.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - what it read
   * - synth, floorplan, global place, place
     - 231, 159, 458, 145
     -
   * - cts
     - 611
     - tree: 1,157 leaf drivers (928 cloned clock gates), 22 taps, 378 clock buffers, 220 trunk nets; register
       leaves 243.6 to 304.1 ps and macros 242.7 to 268.5 ps after the trim (tree's estimate). Repair: 800 setup
       endpoints to the 20 ps margin, 1,971 hold buffers
   * - grt
     - 725
     - 4 ports given a buffer (``scan_in[9]``, ``[14]``, ``scan_out[3]``, ``[9]``); 63 slew misses at the 20% margin
       repaired; 262 setup endpoints and 62 hold buffers; 179 macro inputs merged to one delay cell, none left;
       then setup +18.1 ps at SS and hold +15.0 ps at FF (global-route estimate); no overflow
   * - route
     - 4,231
     - detailed route with 12 threads in 1 h 10 min, 0 violations after 8 passes (19,969, 2,927, 2,235, 53, 9, 8, 8,
       0)
   * - eco
     - 182 (f682932), 228 (4f1a041)
     - own extraction: setup +13.1 ps at SS, hold +5.6 ps at FF and +6.0 ps at SS, no slew or capacitance miss;
       no cell swapped (all setup above the 10 ps margin). At 4f1a041 also 4 port nets renamed
   * - ends
     - 16 (bee7497), 17 (101f7a6)
     - 66 path ends on 66 nets given the extension that their metal has; at 101f7a6, 34 more ends on branches that
       start at a junction
   * - final, views
     - 402 (f682932)
     -

The global-route estimate was 5.0 ps optimistic on setup at SS and 9.4 ps on hold at FF against the extraction of
the routed block, within the 20 ps and 15 ps margins.

First sign-off (f682932)
------------------------

The first ``signoff run`` was stopped once the two faults below were known; the 18 checks that had ended read::

    PASS  lock, size, placement, design, grid, bench, crossings, macros, coverage, equiv, parasitics, corners, power
    FAIL  rebuilt      the views in views/ are r7's
    FAIL  structure    undriven: scan_in_14_port_buffer.A, scan_in_9_port_buffer.A
                       drivers: scan_in[14], scan_in[9]
    FAIL  electrical   nothing fails under the pending row glc:electrical: remove the row
    FAIL  slack        nothing fails under the pending row glc:slack: remove the row
    FAIL  lvs          gds/wires: 49 wires, vias or pins of the database are missing from the GDS: on M2 at
                       190.374 2.277 um, on M2 at 84.936 4.437 um, ... and 44 more

Slack and electrical passed in full: r7's setup miss, SE slews and unbuffered scan input are gone.

- Structure: the global-route stage puts a buffer behind a port on a new net and leaves the port's old net, which
  for ``scan_in[9]`` and ``scan_in[14]`` bore the port's name, behind the buffer. The database is right, but the
  written netlist joins the old net and the port by name. ``port_nets.tcl`` (repair stage) now gives each port's
  net the port's name.
- LVS: at each point the database has an M2 path that ends with a 3 nm step after a pin point and no extension
  (``net13818``: ``... VIA23 ( 190380 * ) ( 190377 * 0 )``). The database draws the segment to the pin point with
  its 9 nm half-width extension, 6 nm past the end, where DEF, and the GDS streamed from it, end the path at the end
  point. ``wire_ends.py`` (``make ends``) sets such an end's extension to the metal that the database already has,
  and checks that each rewritten wire keeps its metal. Runs r4 and r5 had the same class (46 M2 shapes), which was
  then put down to the in-session route.

Second sign-off (bee7497)
-------------------------

With the port nets renamed and 66 wire ends extended, ``structure`` passed, and ``lvs`` read 9 wires of the database
missing from the GDS in place of 49 (on M2 at 84.936 4.437 um, 128.814 8.523 um, 46.734 10.917 um, 170.436 17.775 um,
56.994 39.375 um and 4 more). The first three end branches that start at a junction (``net11313``: a junction, a
point at 84930 4437 and the end at 84933 with no extension), whose layer ``wire_ends.py`` did not read, so it had
skipped them. With that mended (101f7a6) it extended 34 more ends, the three among them. The run was stopped after
``lvs``; the 16 checks that had ended before it passed but for ``rebuilt`` (the views in the clone were still r7's).

Project scripts on the final database (e689734)
-----------------------------------------------

Run in the clone with their outputs in a folder of their own (``make figures picture trunk-picture FIGURES_OUT=...``),
beside the ``make signoff`` that runs them again:

- Skew (own script, SS, final stage's extraction): 61.3 ps over 9,513 registers and macros (limit 80, pass); register
  and macro clock pins from 215.1 to 276.4 ps, clock gates 188.0 to 228.1 ps, ungated registers 215.1 to 265.4 ps.
- Macro clock: all 13 macros 0.7 to 27.7 ps ahead of the mean of the registers that feed them (window 0 to 30 ps,
  pass); ``tag_ram[1]`` 0.7 ps and ``tag_ram[0]`` 2.8 ps are the closest to the window's edge.
- Macro input hold: no input behind more than one hold cell (pass).
- SLVT share 0.00% (pass). Outline 292.864 x 146.432 um, starting utilization 51.92%, final 53.65% (pass).
- Rule check (in the views): trunk shapes off M6/M7 631 among 220 trunk nets, padding 0, reserved tracks 0, abstract
  0.
- Pictures: ``r8_routed.png`` (GDS without the supply network) and ``r8_trunk.png`` (214 core_clk trunk nets, 13
  macros).

Third sign-off (e689734)
------------------------

With one more wire end mended (e689734), the full ``signoff run`` of ``make signoff`` ended::

    SIGNOFF FAIL glc (not signed off): 27 passed; failed: routing, drc, clocks; not applicable: frozen, antenna,
    levels, faults

``lvs`` passed (7 of 7), and so did slack, electrical, structure, rebuilt (the views of 30c1fd5), ir, power, gatesim,
mutants and the rest. ``clocks`` failed only on its pending row, under which nothing failed (worst clock slew 51.6 ps
at TT). ``routing`` read 33,906 violations (23,059 M2 minimum area, 4,215 M3 and 1,201 M4 corner spacing, and
end-of-line rules), ``drc`` 26,138 markers beyond a stock block's (23,302 V1 enclosure by M2, 2,400 M3 and 406 M2
corner spacing), where the route stage's database had 0 router violations and r7's route was clean.

The cause: every one of the 49,858 wires of the final database differed from the route stage's (``5_3_fillcell.odb``,
compared opcode by opcode). The router writes each wire as many short paths, one a segment, each with its own
extensions and patches; the repair session's extraction orders each wire into long paths, and the repair stage wrote
that session's database. The ordered wires lose the router's extensions and patches at their joints, which is what
the routing check and the DRC deck then read, and DEF draws some ends of the ordered paths shorter than the database
(the 49 LVS wire ends). Runs r4 and r5 wrote the same session's database, and had the same three classes (34,015
routing violations, 25,614 V1 enclosure markers, 46 M2 shapes missing from the GDS), which were then put down to the
in-session route.

Fix (e87c951): ``eco.tcl`` writes no database, only the list of threshold swaps (none in r8); ``eco_apply.py``
(``make ends``) reads the route stage's database, renames the port nets, makes the swaps and writes ``5_route.odb``.
On r8's route it changed the wires of no net but the four renamed ones (compared opcode by opcode), made a listed
RVT-to-LVT swap in a test, and refused a swap to another size. ``wire_ends.py`` mended ends of the ordered wires only
and is removed. ``make signoff`` at e87c951 was started in the same clone (eco onwards: eco 4 min, ends 5 s, final
402 s; the final DEF is 73 MB with 49,864 routed nets, as r7's, against 41 MB at e689734) and had not ended when this
record was written. Beside it, ``signoff run --only routing,drc,lvs,structure --out build/signoff/quick`` on its final
database read::

    PASS  structure    6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PARTIAL glc (not signed off): 4 passed

Full sign-off, record and release (e87c951 flow)
------------------------------------------------

The ``make signoff`` of e87c951 built the views again: LEF and Liberty equalled those committed from bee7497, and
the rule-check report differed (trunk 638 on the router's own wires, against 631 on e689734's reordered ones), so it
was committed again (d91eebd), and that run's own sign-off was stopped. On the same build:

- ``signoff run --record`` at d91eebd: ``SIGNOFF PASS glc: 29 passed; not applicable: frozen, antenna, levels,
  faults, record``; it wrote ``runs/signoff.csv`` (committed as ee821da).
- ``signoff run --release`` at ee821da: ``SIGNOFF PASS glc: 30 passed; not applicable: frozen, antenna, levels, faults``, with the release bars (report's
  ``release`` true). This is release 1.0.
- Project scripts on the final database (``make figures scan-check-final reset-x-check spine-check model-check``):
  skew 61.3 ps and every macro 0.7 to 27.7 ps early, no macro input behind more than one hold cell, SLVT 0%, outline
  pass (51.92%, 53.65% routed); scan shift of 17 chains without delays and with SDF at FF and SS passed
  (4,482 ``scan_out`` cycles compared); four-state reset passed on the RTL and the final netlist; spine check passed
  (8 spine nets routed across two instances of the abstract with 0 violations, 3 of them straight). The model comparison (``make model-check``, 40 rows at SS and FF) ran; as in r7, the model's input constraints equal
  the block as written, clock to output is up to 15 ps later than the block at SS, and the earliest output arrival
  is late by up to 106 ps at SS on ``fill_ready`` (``build/model_check/model_compare.rpt`` of the clone).

The worst setup path at SS (``r8_worst_setup.txt``, +13.1 ps, ``lookup.allocation_target`` to
``lookup.pending_entry[5].slot``) and the worst hold path at FF (``r8_worst_hold.txt``, +5.6 ps, a scan input behind
a hold buffer in the assembly buffer) are excerpts of the release run's reports. The figures of the record and
release runs equal those of the e689734 sign-off above, except routing (0 router
violations) and DRC (0 beyond the 53,185 markers of rules that stock blocks break too; the deck ran on 90 of the
die's 450 windows).

Figures of the e689734 sign-off (``signoff run``, extracted)
------------------------------------------------------------

Sign-off's worst setup at SS (+13.1 ps), hold at FF (+5.6 ps) and hold at SS (+6.1 ps, shift) equal, to 0.1 ps,
those that the repair stage read from its own extraction of the route stage's database.

.. list-table::
   :header-rows: 1

   * - worst slack (ps)
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``func``
     - +13.1
     - +145.8
     - +199.8
     - +33.6
     - +22.1
     - +5.6
   * - ``shift``
     - +716.8
     - +792.7
     - +836.7
     - +6.1
     - +11.3
     - +5.6

Clock arrival at SS 244.8 ps (sign-off's mean), clock slew 51.6 ps at worst, port skew 25.7 ps; IR drop VDD 2.38%,
VSS 2.60%; 48,301 placed cells, 7,561 um2 of cells; power 85.3 mW at TT (leakage 1.71 mW).
