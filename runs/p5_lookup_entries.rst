p5: lookup entries retimed, at four threads
===========================================

Run p5 is commit e52d668 from a clean checkout, taken through detailed placement at four threads (synthesis 141 s,
floorplan 117 s, global placement 256 s, detailed placement 95 s). Synthesis gave 43,234 cells (20,717 um2 with the
macros), the outline stayed at 292.864 x 146.432 um with 51.86% utilization at floorplan, and placement ended at
49,477 instances. The lookup now loads every request into a free pending entry and cancels it a cycle later when it
went straight to the hit register, and keeps the match bit of a new entry apart from its state::

    WNS -4.389677510374668e-11 TNS -5.994570950740297e-10
    22 decoder.vertex_lane
    FF hold WNS -5.783120510249873e-12 TNS -5.3626710710963366e-11

.. list-table::
   :header-rows: 1

   * - figure
     - p3 (9be2f8f, eight threads)
     - p5 (e52d668, four threads)
   * - WNS at SS (ps)
     - -6
     - -44
   * - TNS at SS (ns)
     - -0.006
     - -0.60
   * - failing endpoints
     - 2, lookup
     - 22, vertex lane
   * - hold WNS at FF before the tree (ps)
     - -10.5
     - -5.8

Every failing endpoint of p5 is in the vertex lanes, whose RTL did not change between the two runs, and the lookup
groups read +17 ps or better. The lane's stages 3 and 4 have moved by tens of picoseconds between runs of unchanged
RTL before (run p2), and this run also used a different thread count from p3, so the two are not a controlled
comparison. Both stay within 5% of the period. The next runs keep one thread count, and the lane's sum and rounding
stages need margin of their own rather than the placement's luck.

Not run: the clock tree and routing on this database.
