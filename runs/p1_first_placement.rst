p1: first placement at full size
================================

The whole RTL, with the lookup and encoded store as first written, was synthesized (43,281 cells including the 13
macros) and taken through floorplan, power grid, scan swap and stitching, global and detailed placement at eight
threads. The outline came out at 291.328 x 145.664 um with 51.87% utilization at floorplan, and placement ended at
50,818 instances.

Setup at SS missed by 135 ps with 1,471 failing endpoints. The tool's own lines::

    [INFO GPL-0106] Timing-driven: worst slack -2e-09
    Instance count before 50603, after 50818
    lookup.hit_primitive_base[8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  891.91 1027.11 -135.21 (VIOLATED)
    encoded_store.evict_way[36]   -59   (from encoded_store.tag_ram[1].tags.macro)
    decoder.running_index[3]      -90   (from decoder.index_step[1])
    assembly.tri_vertex0[4]       -77   (from vertex_store.vertex_copy[0].bank_select)

The worst path ran about 25 levels from the dispatch pointer of the pending buffer through the choice between
pending entries and the new request into the hit register. The tag RAM read data went through the 26-bit compare
and the victim choice in the same cycle. The index loop summed six 4-bit deltas in series, and one registered bank
select fanned out to 288 multiplexer selects ahead of the queue's own multiplexer.

The fixes were made in the RTL: the dispatch and victim candidates are chosen a cycle ahead, the encoded compare is
registered and the way decided a cycle later with the tag write forwarded into both stages, the pair sums of the
index loop are registered a step ahead so that the loop is one 4-bit add, and the bank select is duplicated per
twelve bits with the vertex data written straight into the queue entries. Run p2 measures them.

The run also showed that the flow's abc step had no delay target, because the flow could not parse the period from
an SDC that sets it by mode. ``ABC_CLOCK_PERIOD_IN_PS`` now gives it.

Not run: clock tree, routing, hold after the tree, any sign-off check beyond the early one.
