p4: first clock tree (trial)
============================

Run p4 built the stock clock tree on the database of run p3 (commit 9be2f8f) with eight threads, and then repaired
at both corners from ``flow/scripts/cts_post.tcl``, which sources the SDC again with ``::clock_tree_built`` set so
that the port budgets count from the tree's mean arrival. The trunk layer rule, the macro clock placement of the
plan (macros at most 30 ps early, on the register tree) and balanced gated branches were not in force. The stage
took 1,276 s, of which repair took 1,197 s.

Timing with propagated clocks and placement parasitics, mode ``func``::

    SS setup WNS -1.6652235146352723e-11 TNS -1.5832990474251574e-10
    SS hold WNS -7.494252440842786e-11 TNS -1.0670093253395407e-8
    FF hold WNS -7.156572556787921e-11 TNS -1.8783566702040844e-8
    [INFO RSZ-0046] Found 8410 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2018 hold buffers.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    ring_node.counts[115]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  338.74  267.17  -71.57 (VIOLATED)

Setup stayed close to the placed figure (-17 against -6 ps). Hold did not close. Of the endpoints still failing at
FF, 767 are scan inputs (SI) of scan flops and 16 are fakeram data inputs. The chains were stitched by placement
before the tree, so neighbouring flops of one chain sit on different gated branches whose latencies differ by up to
300 ps (the register latency ranged from about 190 to 490 ps), and a direct QN to SI connection cannot absorb that
with a few buffers. The instance count rose from 49,481 to 69,565 with the tree and the repair buffers.

What follows from it, for the next run:

- stitch or re-order the chains after the tree, by clock branch, so that each chain link joins flops of one leaf
  net (or insert a lockup element where a chain changes branch);
- balance the gated branches against the free ones, as the plan's 45 ps register-tree budget requires, and hang the
  macro clock pins on the register tree within 30 ps early;
- apply the trunk layer script (``flow/scripts/trunk_layers.tcl``) in the tree stage;
- write the skew script, which this run lacks, so that skew over the sinks of the core domain is measured against
  80 ps.

Not run: global and detailed routing, extraction, and every sign-off check after placement.
