p2: retimed decoder and assembly, abc given the period
======================================================

Run p2 took the RTL with the index loop and the vertex read path retimed, an intermediate lookup, and synthesis with
``ABC_CLOCK_PERIOD_IN_PS`` set, through detailed placement at six threads (synthesis 106 s, floorplan 109 s, global
placement 273 s, detailed placement 79 s). Synthesis gave 43,068 cells, and placement ended at 49,385 instances.

WNS moved from -135 to -101 ps and TNS from -24.1 to -3.43 ns. Every failing endpoint was now in the lookup::

    WNS -1.0077877421466042e-10 TNS -3.4344496135929603e-9
    31 lookup.hit_primitive_base
    24 lookup.pending_entry
    22 lookup.slot_state
    16 lookup.slot_entry
     8 lookup.entry_state

.. list-table::
   :header-rows: 1

   * - path
     - p1 (ps)
     - p2 (ps)
   * - index_step to running_index
     - -90
     - above +200
   * - bank_select to tri_vertex0
     - -77
     - above +140
   * - vertex lane stages 3 and 4
     - -87 to +37 over earlier trial runs
     - above 0, with abc mapping for delay
   * - lookup, worst
     - -135
     - -101

The lane stages had moved by up to 100 ps between runs of unchanged RTL. With no delay target abc let every path
grow to the length of the worst one, so the lane's margin followed the lookup's. With the period given, the lane
paths no longer appear among the failing endpoints. The lookup was retimed next (slot compare on address copies,
slot write a cycle after the compare, victim exclusions registered), which run p3 measures.

Hold at FF before the clock tree read -7.3 ps (TNS -0.31 ns); the flow repairs hold only after the tree, which has
not been run. A trial clock-tree run on this database was stopped during its repair: the flow's stock repair after
the tree reads the port budgets against ideal clocks (``scan_out[15]`` at -404 ps), which the project's own
post-tree hook must replace by sourcing the SDC again once the tree is built.
