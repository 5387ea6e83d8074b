p6: the core clock tree built from the floorplan
=================================================

Trials p6a to p6f built the core tree on one placement (the flow of commit e632ee4 with the locked limits of
commit 6a2073a, up to detailed placement, NUM_CORES=8) and read it at SS with placement parasitics and the M6
wire model, four threads each. Each trial ran the tree stage alone from that placement. Figures are the mean
arrival at the register clock pins of each leaf net, from the ``clock_tree`` lines of the stage log.

On that placement ``core_clk`` drives 2,200 free registers, 98 clock gates and 13 macros directly. The gates
carry most registers (six gated nets of 328 registers each in assembly alone), and a gate's registers often
spread across most of a column of the band.

.. list-table::
   :header-rows: 1

   * - trial
     - structure
     - register leaves (ps)
     - clock buffers
     - note
   * - p6a
     - taps by hand, tree builder below every tap and every gate
     - 227 to 396
     - 1,389
     - gate taps drove up to 38 gates over 40 x 60 um, 91 ps of wire to one gate, three builder levels below
       each ``ICGx1``
   * - p6b
     - own leaves, one leaf buffer level below each gate
     - 225 to 446
     - 736
     - an ``ICGx4`` driving 18 leaf buffers spread over the decoder took 144 ps
   * - p6c
     - gates as leaf drivers, cloned by clusters of up to 20 registers
     - 256 to 454
     - 275
     - clusters without a size limit: an ``ICGx1`` copy drove 19 registers over 35 um with a slew of 448 ps
   * - p6d
     - clusters of 20 within 16 um, gates sized by load
     - 234 to 332
     - 388
     - 816 gate copies, groups of eight within 16 um gave a tap 63 loads
   * - p6e
     - clusters of 24 within 24 um, groups within 48 um, ``BUFx16f`` taps, macro groups
     - 245 to 321 built, 246 to 316 trimmed by leaf size
     - 312
     - 481 gate copies, 82 trunk nets, macros 265 to 275 ps
   * - p6f
     - p6e with the group trim ahead of the leaf trim
     - 246 to 322 trimmed
     - 312
     - median 291 ps, macros 270 to 292 ps
   * - p6g
     - gate clusters of 12, ladders ordered by delay with a floor set by the load, trunk counted to the gates
     - 239 to 321 built, 237 to 313 trimmed
     - 342
     - 745 gate copies, 183 trunk nets; group outputs ranged from 202 ps (columns of 8 groups) to 252 ps
       (columns of 32)
   * - p6h
     - p6g with a tap for every 12 groups of a column
     - 236 to 303 built, 236 to 296 trimmed
     - 353
     - 194 trunk nets, median 270 ps, macros 252 to 275 ps

The stage's timing repair on p6e started from -192.8 ps at SS on the enable of a cloned gate of the output queue's
head (``assembly_head_gate_gate_cell_clone_17/ENA``): the enable register now drives many gate copies, and a gate's
clock arrives at leaf-driver depth. Repair had reached -27.7 ps on a decoder path when the trial was stopped.

Run r6 took the structure of p6e (commit 93b1b05) with clusters of at most 20 registers within 24 um, of which a
cluster of five or fewer is never cut for its size. Trials p6g and p6h followed a review of the clock plan (see the
design review, rows C1 to C12): the size ladders of p6e and p6f were not ordered by delay, so the trim pushed
drivers to the ends of their ladders and to slews over 60 ps at TT. Run r7 takes p6h. Not run in these trials:
global and detailed routing, extraction and every sign-off check.
