p7: repairs to margin before the route, judged on run r7's placement and routed database
=========================================================================================

Trial p7 takes the misses of run r7's route stage (setup -5.5 ps at SS, 79 clock-gate SE pins over the slew limit,
``scan_in[9]`` without a port buffer, one clock pin at 60.45 ps at TT, five macros clocked after their feeders, 214
macro inputs behind more than one hold cell) and judges a fix for each before the next full run. The tree and
global-route stages were rerun from r7's placement (``3_place.odb``) with the scripts of the working tree that became
commit f682932, four threads each; the repair after routing was tried on r7's routed database (``5_3_fillcell.odb``).
No trial was routed.

Repair after routing by threshold swaps
---------------------------------------

``eco.tcl`` of f682932 on r7's routed database, four threads. Its extraction read what sign-off read::

    eco before: slow setup -5.5 ps (tns -5.5), hold 9.0 ps
    eco before: fast setup 207.4 ps (tns 0.0), hold 4.5 ps

and ``repair_timing -setup -sequence vt_swap -setup_margin 10`` swapped 10 cells from RVT to LVT::

    eco: 10 cells swapped to another threshold flavour, every wire kept
    eco after: slow setup 10.8 ps (tns 0.0), hold 9.0 ps
    eco after: fast setup 207.4 ps (tns 0.0), hold 4.5 ps

The first attempt stopped with signal 11 in the global router's database callback
(``grt::GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``): the swap needs the global router started, so the
stage now starts it with the route stage's layers before the repair. ``make vt-swap-check`` shows on the kit's LEFs
that each of the 212 RVT cells has an LVT twin of the same size and pin shapes, so a swap keeps every wire; the stage
also compares each swapped cell's old and new master and stops on any difference.

The same report listed the slew misses that sign-off found on r7: 79 SE pins and a few ENA pins of cloned clock
gates, and SE pins of some scan flops, up to 368 ps.

The route stage's wires read back
---------------------------------

To see whether the router reads back the route stage's own wires as violations, r7's ``5_3_fillcell.odb`` was loaded
in a fresh process with nothing changed (fill removed) and ``detailed_route`` run on it (four threads). Its first
pass read 0 violations through 40% of the die in 13 min 54 s, with one ``DRT-1231`` (a scan-enable pin,
``lookup.pending_entry[1].address[24]/SE``, without an access point); it was then stopped. Run r7's repair route on
the repaired database had read 819,546 violations by 40%. So the wires read back clean, and it is something the
repair stage wrote (the reserved-track obstructions put back, the edits, or their guides) that the router then
found in violation. The repair stage no longer routes, so this was not pursued further.

Tree and global route from r7's placement
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - x1
     - setup margin 20 ps, hold 15 ps, slew and capacitance margin 20% at global route; every data port behind a
       buffer; at most 10 registers a clock gate; macro-input hold merge after the global-route repair
     - tree: 1,153 leaf drivers (r7: 975), 923 cloned gates (745), 378 clock buffers (353). Repair after the tree:
       780 setup endpoints, 140 buffers, 126 cells resized (91 by threshold), 2,018 hold buffers. Global route: 76 slew
       and 2 capacitance misses at the 20% margin, 167 buffers on 74 nets; 7 ports given a buffer (``scan_in[2]``,
       ``[5]``, ``[9]``, ``[14]``, ``scan_out[2]``, ``[3]``, ``[9]``). The merge stopped with EST-0104 (inconsistent
       parasitics state)
   * - x2
     - x1, and the macro taps and groups aim at the macros (lead 15 ps)
     - trimmed macros 249.7 to 265.0 ps (r7 251.6 to 275.3); the merge stopped with EST-0104 again, after the
       block was estimated from placement before the incremental route
   * - x3
     - x2 with lead 18 ps, and the merge estimating the whole block once after its direct edits
     - see below
   * - merge alone
     - the merge on r7's global-routed database with a fresh global route, in the order of x3
     - 213 inputs merged, 9 left without a hold cell in their buffer chain, 0 under the 15 ps margin
       (the constraints of that test were the stage's written SDC, so its slack is not compared)

EST-0104 comes from the resizer's guard when nets were edited directly (a buffer bypassed, a pin moved) since the
last estimate and no extraction is read, as at global route. In the repair stage after routing the extraction was
read, and the merge never met it. The merge now estimates the block from placement once after the bypasses, once
after it moves the inputs left over, and once before the final sizing.

Trial x3 (``5_1_grt.log``)::

    clock_tree trimmed: register leaves 1153 from 244.8 to 299.4 ps, macros 13 from 242.4 to 265.0 ps, 378 clock buffers
    trunk_layers: 1401 clock nets, 219 trunk nets, 0 split from their registers
    macro hold: 173 inputs merged (116 off shared chains, 116 of them with an inverter copy), 203 cells removed
      (128 hold cells), 173 delay cells inserted ..., 0 inputs left (), 0 below the 15.0 ps margin
    grt_post: slow setup 18.1 ps, hold 32.7 ps after the merge
    grt_post: fast setup 208.7 ps, hold 15.0 ps after the merge

The repair after the tree took 782 setup endpoints (142 buffers, 127 cells resized) and 1,885 hold buffers; the
repair after global routing, 247 setup endpoints (260 buffers, 209 resized) and 77 hold buffers. The skew script on
x3's global-routed database, with its placement estimate, found no macro input behind more than one hold cell.

Each macro's lead over its feeders by the tree's own estimate (placement, M6 clock wire) on x3's global-routed
database, against r7's:

.. list-table::
   :header-rows: 1

   * - macro
     - r7 (ps)
     - x3 (ps)
     - r7 extracted (ps)
   * - encoded_bank[0]
     - 13.2
     - 19.9
     - 1.9
   * - encoded_bank[1]
     - -4.3
     - 10.6
     - -7.0
   * - encoded_bank[2]
     - 11.1
     - 20.9
     - 1.4
   * - encoded_bank[3]
     - -6.7
     - 8.0
     - -9.0
   * - tag_ram[0]
     - -12.6
     - 3.5
     - -16.7
   * - tag_ram[1]
     - -9.9
     - 8.1
     - -13.5
   * - index_table
     - 7.5
     - 18.4
     - 6.6
   * - vertex_copy[0].bank[0]
     - -3.8
     - 4.7
     - -4.5
   * - vertex_copy[0].bank[1]
     - 17.4
     - 17.6
     - 13.3
   * - vertex_copy[1].bank[0]
     - 9.7
     - 12.9
     - 6.3
   * - vertex_copy[1].bank[1]
     - 21.6
     - 15.6
     - 19.3
   * - vertex_copy[2].bank[0]
     - 6.1
     - 19.7
     - 9.4
   * - vertex_copy[2].bank[1]
     - 9.0
     - 20.3
     - 12.4

The r7 extracted lead is the skew script's on r7's final database with the final stage's extraction. With r7's
difference between estimate and extraction per macro, ``tag_ram[0]`` would land at about -0.6 ps and the others
between 4 and 24 ps: ``tag_ram[0]`` and ``encoded_bank[1]`` share a group buffer, which with both leaves is at its
largest size, so the trim can't take ``tag_ram[0]`` earlier. That pairing is left as it is in this flow.

The skew script's own placement estimate (the platform's clock wire, 51 ohm/um on every clock net) read 88.9 ps
of skew on x3's database against 77.3 ps on r7's tree-stage database, whose extraction later read 63.2 ps; the
tree's own estimate spans 54.6 ps of register leaves on x3 against 59.8 ps on r7. The skew of the routed block is
read in the next full run.
