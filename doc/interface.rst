Interface
=========

``glc`` has four valid/ready links on ``core_clk`` (request, triangle, miss and fill),
the register ring on ``ring_clk`` and the scan ports. On a valid/ready link a
transfer happens at a rising clock edge at which valid and ready are both high. The
module takes one parameter, ``LANES`` (1 to 3, default 2), and its header lists the
ports in the order of the tables below. Vertex values, index triples and primitive
IDs are those of the decode arithmetic in the specification.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

==============  ===  =====  ===================================================================
port            dir  width  description
==============  ===  =====  ===================================================================
``core_clk``    in   1      core clock, 943 ps
``core_rst_n``  in   1      core reset, active low, asserted asynchronously
``ring_clk``    in   1      ring clock, 5 ns, asynchronous to ``core_clk``
``ring_rst_n``  in   1      ring reset, active low, synchronous to ``ring_clk``
==============  ===  =====  ===================================================================

Request link (from the traversal unit)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ===  =====  ===================================================================
port            dir  width  description
==============  ===  =====  ===================================================================
``req_valid``   in   1      a request is offered
``req_addr``    in   32     block address in 128-byte units
``req_mask``    in   16     bit t selects triangle t
``req_tag``     in   8      ray tag, returned on ``tri_tag``
``req_ready``   out  1      the block accepts a request
==============  ===  =====  ===================================================================

Triangle link (to the intersection unit)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  ===  =====  ==================================================================
port             dir  width  description
===============  ===  =====  ==================================================================
``tri_valid``    out  1      a beat is offered
``tri_vertex0``  out  96     corner 0 as {z, y, x}, FP32 each
``tri_vertex1``  out  96     corner 1
``tri_vertex2``  out  96     corner 2
``tri_prim_id``  out  32     primitive ID
``tri_tag``      out  8      ``req_tag`` of the request
``tri_last``     out  1      last beat of the request
``tri_none``     out  1      the request selected no triangle
``tri_ready``    in   1      the intersection unit takes the beat
===============  ===  =====  ==================================================================

Miss link (to L1)
~~~~~~~~~~~~~~~~~

==============  ===  =====  ===================================================================
port            dir  width  description
==============  ===  =====  ===================================================================
``miss_valid``  out  1      a miss is offered
``miss_addr``   out  32     ``req_addr`` of the missing block
``miss_id``     out  2      miss register, 0 to 3
``miss_ready``  in   1      L1 takes the miss
==============  ===  =====  ===================================================================

Fill link (from L1)
~~~~~~~~~~~~~~~~~~~

==============  ===  =====  ===================================================================
port            dir  width  description
==============  ===  =====  ===================================================================
``fill_valid``  in   1      a fill beat is offered
``fill_id``     in   2      ``miss_id`` of the miss it answers
``fill_data``   in   256    beat k carries block bits 256k+255 down to 256k
``fill_ready``  out  1      high whenever the block is out of reset
==============  ===  =====  ===================================================================

Ring
~~~~

==================  ===  =====  ===============================================================
port                dir  width  description
==================  ===  =====  ===============================================================
``ring_node_id``    in   7      number of this node, static during operation
``ring_in_valid``   in   1      a packet arrives
``ring_in_data``    in   48     the packet
``ring_out_valid``  out  1      a packet leaves
``ring_out_data``   out  48     the packet
==================  ===  =====  ===============================================================

Test
~~~~

==============  ===  =====  ===================================================================
port            dir  width  description
==============  ===  =====  ===================================================================
``test_mode``   in   1      1 in shift mode, where the reset synchronisers pass the port reset
``scan_en``     in   1      1 shifts the scan chains
``scan_in``     in   17     chain inputs, bits 15:0 core chains, bit 16 the ring chain
``scan_out``    out  17     chain outputs, tied low in the RTL until the chains are stitched
==============  ===  =====  ===================================================================

``test_mode`` and ``scan_en`` are 0 in functional operation. Only the control
outputs (``req_ready``, ``fill_ready``, ``tri_valid``, ``miss_valid`` and
``ring_out_valid``) have a defined value in all cycles. A data output has a defined
value only while its valid is high.

Requests and triangles
----------------------

A request transfers when ``req_valid`` and ``req_ready`` are both high. The block
samples ``req_addr``, ``req_mask`` and ``req_tag`` only in that cycle and places no
rule on ``req_valid`` in other cycles. A request returns, in ascending t, every
triangle t whose mask bit is set and which lies below the block's triangle count, one
beat each. Each beat has ``tri_tag`` equal to ``req_tag``, ``tri_prim_id`` equal to the
base plus t, ``tri_none`` low, and ``tri_last`` high on the last beat only. A request
that selects no triangle returns one beat with ``tri_none`` and ``tri_last`` high, the
request's tag, and zero on ``tri_vertex0``, ``tri_vertex1``, ``tri_vertex2`` and
``tri_prim_id``.

A beat transfers when ``tri_valid`` and ``tri_ready`` are both high. While
``tri_valid`` is high and ``tri_ready`` low, all ``tri_*`` outputs hold. The beats of
one request are consecutive on the port. Responses to different requests may return
in any order. The traversal unit never has two requests with the same tag
outstanding, and may reuse a tag once it has seen ``tri_last`` for it. Several
requests to one block may be in flight, and each gets its own full response.

``req_ready`` may be low in any cycle. With ``block_enable`` set, no flush under way,
``tri_ready`` and ``miss_ready`` high often enough and L1 answering its misses,
each offered request is accepted and answered.

Misses and fills
----------------

Up to four misses are outstanding, each named by its miss register in ``miss_id``.
No two outstanding misses carry the same ``miss_addr`` or the same ``miss_id``. A miss
transfers when ``miss_valid`` and ``miss_ready`` are both high, and ``miss_valid``,
``miss_addr`` and ``miss_id`` hold until then. ``miss_addr`` is the ``req_addr`` of a
request that the block has accepted. Which free register a new miss takes is free.

L1 answers each miss with one fill of four beats in order, beat 0 first, each with
``fill_id`` equal to the ``miss_id``. The beats of two fills never interleave, but L1
may answer misses out of order and delay any beat by any number of cycles. Beat 0 of
a fill may follow the miss handshake in the next cycle, and the beats of one fill,
or beat 0 of the next fill after beat 3 of the last, may come in consecutive cycles.
``fill_ready`` is high whenever the block is out of reset, so fills are not
stalled. A fill for an id with no outstanding miss does not arrive.

Ring node
---------

A packet is ``{op, node, reg, data}``.

=============  ==========  ==================================================================
field          bits        meaning
=============  ==========  ==================================================================
``op``         47:46       0 read request, 1 write request, 2 read response, 3 write response
``node``       45:39       node number
``reg``        38:32       register
``data``       31:0        register data
=============  ==========  ==================================================================

At every ``ring_clk`` edge, ``ring_out_valid`` and ``ring_out_data`` are registered
from the ``ring_in_valid`` and ``ring_in_data`` sampled at that edge. The ring never
stalls.

* With ``ring_in_valid`` low, ``ring_out_valid`` is low.
* A request (op 0 or 1) whose ``node`` equals ``ring_node_id`` is answered in place.
  ``ring_out_valid`` is high and ``ring_out_data`` is the packet with op 2 for a read
  and 3 for a write, ``node`` and ``reg`` unchanged. The data is the register value
  for a read and the written data, echoed whole, for a write. The write is applied.
* Any other packet (another node, or a response of any node) is forwarded
  unchanged.

Registers
~~~~~~~~~

=======  ==================  ======  ==========  ===========================================
reg      name                access  reset       contents
=======  ==================  ======  ==========  ===========================================
0x00     ``CONTROL``         rw      0x3 (ring)  bit 0 ``block_enable``, bit 1
                                                 ``counter_enable``, other bits read 0
0x01     ``FLUSH``           rw      0 (ring)    write bit 0 = 1 requests a flush, a write
                                                 with bit 0 = 0 does nothing. Bit 0 reads 1
                                                 while a flush is requested or under way,
                                                 other bits read 0.
0x04     ``DECODED_HITS``    ro      0 (core)    requests whose block was in a slot at
                                                 their first lookup, decoded, or decoding
                                                 with its fill complete
0x05     ``ENCODED_HITS``    ro      0 (core)    requests whose block was in no slot but
                                                 valid in the encoded store at their first
                                                 lookup
0x06     ``L1_MISSES``       ro      0 (core)    miss handshakes
0x07     ``TRIANGLES_SENT``  ro      0 (core)    beats with ``tri_valid``, ``tri_ready``
                                                 and not ``tri_none``
0x08     ``DECODE_CYCLES``   ro      0 (core)    longest decode window since the core
                                                 reset, first to last vertex-store write of
                                                 one block, counted inclusively
=======  ==================  ======  ==========  ===========================================

The reset column names the reset that returns each register to its value. Other
registers read 0. A write to a read-only or unknown register is ignored and answered.
The four counters are 32 bits wide and wrap. A request that finds its block
fill-pending or missing counts in neither hit counter. ``counter_enable`` at 0
stops the four counters and holds ``DECODE_CYCLES``, so that software which clears the
enable reads five measurement registers that no longer move. With two or three lanes
``DECODE_CYCLES`` reads 8 once a block has been decoded with the enable at 1, and 16
with one lane.

Release 1.3 changed one mode of ``DECODE_CYCLES``: its update while ``counter_enable``
is 0, which up to release 1.2 went on whatever the enable. Its reset, width, read path,
snapshot and its update while the enable is 1 are unchanged. A decode window counts
when the enable, as the core domain sees it, is 1 in the ``core_clk`` cycle after the
window's last vertex-store write, in which the window's span reaches the ring node.
``DECODE_CYCLES`` then takes the span if it is larger. A window that ends while the
enable is 0 never counts, also not after the enable returns to 1. With ``T`` the ring
edge that answers the write to ``CONTROL`` and ``B`` the end of the bound of the next
section (8 ``core_clk`` cycles plus 3 ``ring_clk`` cycles after ``T``), each window
dated by its last vertex-store write:

* Clearing the enable: a window that ends before ``T`` counts, one that ends after
  ``B`` does not, and one that ends between ``T`` and ``B`` may count.
* Setting the enable: a window that ends after ``B`` counts, one that ends before
  ``T`` does not, and one that ends between ``T`` and ``B`` may count.

Counter reads come from shadows in the ring domain, refreshed by a periodic snapshot.
A counter read returns the count of some instant within the 16 ring cycles before it
is answered.

Enables and flush
~~~~~~~~~~~~~~~~~

While ``block_enable`` is 0, ``req_ready`` is low. Requests already accepted
complete, and misses and fills go on. A change of either enable takes effect within
8 ``core_clk`` cycles plus 3 ``ring_clk`` cycles of the ring edge that answers the
write. After a write that sets ``block_enable``, an idle block with no flush requested
has ``req_ready`` high by the end of that bound.

A write of 1 to ``FLUSH`` bit 0 starts a flush. Within 8 ``core_clk`` cycles plus 3
``ring_clk`` cycles of the answer, ``req_ready`` falls. Requests accepted before then
finish with all their triangles sent, and outstanding fills finish. The block then
drops all decoded and encoded blocks at once, ``FLUSH`` reads 0, and requests are
accepted again. No request is accepted between the drop and the last ring edge at
which a read of ``FLUSH`` returns 1, and with ``block_enable`` at 1 ``req_ready`` is
high within 4 ``core_clk`` cycles of that edge. A request accepted after ``FLUSH``
reads 0 finds no block from before the flush, so the first request to each block
misses. The counters are not cleared. A write of 1 while ``FLUSH`` reads 1 joins the
flush under way, and a request accepted after ``FLUSH`` reads 0 finds no block fetched
before that write.

Resets
------

Core reset alone
~~~~~~~~~~~~~~~~

``core_rst_n`` low resets all core registers. ``req_ready`` and ``fill_ready`` are
low from the moment ``core_rst_n`` falls until at most 6 ``core_clk`` cycles after it
rises, counted from the first ``core_clk`` edge after the rise. From the sixth edge on
``fill_ready`` is high, and so is ``req_ready`` when ``block_enable`` is 1 and no flush is
requested. ``tri_valid`` and ``miss_valid`` are low from the first ``core_clk`` edge in
reset until the first request after it. Nothing accepted before the reset is
answered after it. The traversal unit, the intersection unit and L1 are reset with
the block, so no transfer is in flight across the reset and no fill arrives for a
miss sent before it. The reset must last at least the minimum given in the
specification's Resets section.

The ring keeps running and answers packets throughout. ``CONTROL`` and a flush
request held in ``FLUSH`` are unchanged. The counters and ``DECODE_CYCLES`` are
cleared. A read of any of them answered at the third ``ring_clk`` edge after
``core_rst_n`` falls, or later, returns 0 until the first snapshot after a new count.
With the minimum reset length this includes a read in the first ring cycle after the
reset ends.

A request offered from the first cycle after ``core_rst_n`` rises, and held, is
accepted in the first cycle in which ``req_ready`` is high, provided ``block_enable``
is 1 and no flush is requested.

Ring reset alone
~~~~~~~~~~~~~~~~

``ring_rst_n`` low at a ``ring_clk`` edge returns ``CONTROL`` to 0x3 and the flush
request to 0, drops the packet sampled at that edge, and makes ``ring_out_valid`` low
from that edge. Packets during the reset are dropped. The packet sampled at the
first edge with ``ring_rst_n`` high again is handled.

The core keeps running, and its traffic is not disturbed. The counters are not
cleared, and the shadows keep their values, so reads after the reset follow the
16-cycle rule above. The enables return to 1 within 8 ``core_clk`` cycles plus 3
``ring_clk`` cycles of the first edge in reset. ``FLUSH`` reads 0 from that edge.
Whether a flush requested before the ring reset is carried out is free, and a flush
that the core has started always completes.

Both resets
~~~~~~~~~~~

With both resets low, each domain behaves as it does alone, so the block leaves reset
with ``CONTROL`` at 0x3, no flush requested, empty stores and counters at 0.

Latency and throughput
----------------------

These figures are measured by the bench at the ports.

==============================  ===========  ===============================================
figure                          value        definition
==============================  ===========  ===============================================
``hit_latency_cycles``          6 at most    for a request to a decoded block issued with
                                             the pipeline empty and ``tri_ready`` high, the
                                             cycles from the request handshake to the first
                                             beat, counting both
``hit_triangles_per_kcycle``    1000         1000 times the triangles over the cycles of the
                                             hit phase, first to last triangle inclusive,
                                             rounded down
``decode_cycles``               8 (LANES 2)  ``DECODE_CYCLES`` read over the ring after the
                                             workload
``hit_latency_decode_cycles``   18 at most   the largest latency, counted as above, of a hit
                                (LANES 2)    issued in the cycles around the start of a
                                             decode window
``encoded_hit_latency_cycles``  28 at most   the latency, counted as above, of a request to
                                (LANES 2)    a block that is valid in the encoded store and
                                             in no slot, issued with the pipeline and the
                                             decoder idle and ``tri_ready`` high
==============================  ===========  ===============================================

Suppose all requests since the last flush or core reset have gone to one of at most
32 blocks, with at most two in any set (``req_addr[5:0]``). A request to one of these
blocks that has already completed a request is then a decoded hit. In a phase of
such requests ``DECODED_HITS`` grows by one for each request, and with requests
offered back to back and ``tri_ready`` high one triangle leaves each cycle.

Replacement order
-----------------

The block holds up to 32 blocks decoded and two blocks in each set (``req_addr[5:0]``)
of its encoded store. The order of replacement is given here for requests that come
one at a time, each offered after the ``tri_last`` of the one before and with no miss
outstanding, counted from the last flush or core reset.

* The block keeps decoded the last 32 different blocks requested. A request to
  another block is no decoded hit.
* A request that counts as an encoded hit or sends a miss uses its block in the
  encoded set. A decoded hit leaves the order of the set unchanged.
* A miss to a set that holds two blocks replaces the one used less recently.

For example, let blocks A and B of one set be held encoded, with A used after B. A
miss to a third block C of that set then replaces B. The next request to the set does
not miss if it is to A, and misses if it is to B, unless B is still among the last 32
blocks requested. ``ENCODED_HITS`` and ``L1_MISSES`` show which requests used the
encoded store.

Requests that meet
------------------

Where requests can meet on one address or resource, the outcome is as follows. Where
it says the order is free, the bench must accept either result.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - outcome
   * - several requests to one block
     - Each returns its own full response, in any order between requests. No second
       miss is sent for the block while one is outstanding or waiting. Whether a later request counts as a decoded hit, an
       encoded hit or neither depends on where the block stood at its first lookup.
   * - a request to a block whose fill is under way
     - It waits for the fill and the decode and then returns its triangles. It counts
       in neither hit counter.
   * - a request to a block whose fill is complete and whose decode is queued or
       running
     - It waits for the decode and counts as a decoded hit.
   * - a request in the cycle in which a fill or a decode of its block completes
     - Whether it sees the block before or after the completion is free. Its response
       is the same either way.
   * - three or more blocks in one set
     - A set holds two blocks. A miss that finds both ways fill-pending, or named by a
       waiting request or a decode, waits inside the block and retries. Each request
       still returns the triangles of its own block. With requests one at a time the
       replacement order above holds. Otherwise which block is replaced, and so which
       later request misses, is free.
   * - requests to more than 32 blocks
     - A decoded block that a waiting request, assembly or a read in flight names is
       not replaced. Each request returns its own block. With requests one at a time
       the replacement order above holds. Otherwise which block is replaced is free.
   * - a fill beat against a decoder read of the encoded store
     - The fill beat is written and the read is repeated later. ``fill_ready`` stays
       high.
   * - a decode against a hit (store windows)
     - The hit is delayed by at most the window and its lead of four cycles, 12
       cycles with two lanes, and no triangle is lost or changed. After each window assembly
       finishes the request it holds before the next window, so hits are not starved.
       While decodes run back to back, a hit waits at most one decoder service period
       (10 + P cycles, 18 + P with one lane, P = 4 as in the specification's Sizing
       parameter section) for itself and one for each request that assembly serves
       before it.
   * - a flush against traffic
     - Requests accepted before ``req_ready`` falls complete, possibly as hits, and
       outstanding fills complete before the stores are dropped. Which requests are
       accepted between the write and the fall of ``req_ready`` is free.
   * - a flush write while a flush is under way
     - It joins the flush under way, and ``FLUSH`` reads 0 when that one completes.
   * - a ring read against a write
     - Packets are handled one per ring cycle in arrival order. A read after a write
       to ``CONTROL`` returns the written bits 1:0. A read of ``FLUSH`` after a write
       of 1 returns 1 until the flush completes.
   * - an enable change against a request
     - A request offered within the 8 plus 3 cycles of the change may or may not be
       accepted. Once accepted, it completes.
   * - a counter read against a counted event
     - The read returns the count of an instant within the last 16 ring cycles, so
       the event may or may not be included.
   * - a core reset against traffic
     - Everything in flight in the core is dropped and nothing of it is answered
       after the reset. Misses and fills in flight are dropped by L1 too.
   * - a ring reset against traffic
     - Core traffic goes on undisturbed. Packets at the node are dropped while the
       reset is low. A flush requested before the reset may or may not be carried out.
   * - a flush written during or just after a core reset
     - It is held on the ring side and carried out once the core is out of reset.
       When it starts is free. ``FLUSH`` reads 1 until then. Requests accepted between the end of the reset
       and the start of the flush complete before the stores are dropped.
   * - a core reset during a flush
     - The flush is carried out again after the reset, and ``FLUSH`` reads 1 until it
       completes.
