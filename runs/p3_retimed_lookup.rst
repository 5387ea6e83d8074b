p3: retimed lookup and encoded store
====================================

Run p3 is commit 9be2f8f from a clean checkout, taken through detailed placement at eight threads (synthesis 122 s,
floorplan 107 s, global placement 239 s, detailed placement 85 s). Synthesis gave 43,516 cells (20,756 um2 with the
macros, so 5,833 um2 of standard cells). The outline came out at 292.864 x 146.432 um with 51.95% utilization at
floorplan, and placement ended at 49,481 instances, all LVT or RVT.

The lookup compares the request against eight copies of the slot addresses, writes the slot a cycle after the
compare from an allocation register with forwarding, and registers the victim exclusions. The encoded store writes
the set state a cycle after the way decision, and its compare takes that write into account. The tool's lines::

    WNS -5.8686389081685775e-12 TNS -6.458389378849461e-12
    2 lookup.entry_state
    FF hold WNS -1.049898015748063e-11 TNS -3.3100786001050153e-10

.. list-table::
   :header-rows: 1

   * - figure
     - p2
     - p3
   * - WNS at SS (ps)
     - -101
     - -6
   * - TNS at SS (ns)
     - -3.43
     - -0.006
   * - failing endpoints
     - 109
     - 2
   * - instances
     - 49,385
     - 49,481

Placed timing is within the 5% of the period (47 ps) that the placement stage aims for. The two remaining endpoints
are pending-entry state bits fed from the slot compare. The clock tree, its latency on the port budgets, hold repair
and routing have not been run on this database.

The floorplan check (``make flow-check`` with ``GLC_CHECK_DB=3_place.odb``) found no fault on this database and
read 16 core chains of 592 or 593 flops and a ring chain of 194. The early sign-off run on it passed placement (taps),
exceptions, constrained and sdc.
