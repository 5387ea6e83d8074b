Unit interfaces
===============

This chapter fixes the signals between the units of ``glc`` so that each unit can be
built and tested on its own. Port-level behaviour is in the interface chapter. All
unit signals are on ``core_clk`` unless the ring node names ``ring_clk``.

Conventions
-----------

Every core unit has ``clock`` (``core_clk``), ``reset`` (active high, synchronous,
from the last stage of the reset fan-out) and, where it holds clock gates,
``scan_enable``. A transfer on an internal valid/ready pair happens in a cycle where
both are high, as at the ports. Widths use these constants:

=====================  =====  ==========================================
name                   value  meaning
=====================  =====  ==========================================
``SLOTS``              32     decoded-block slots in the vertex store
``SLOT_BITS``          5
``SETS``               64     sets of the encoded store
``SET_BITS``           6      ``req_addr[5:0]``
``ENCODED_TAG_BITS``   26     ``req_addr[31:6]``
``MISS_REGISTERS``     4      outstanding L1 misses
``PENDING_ENTRIES``    8      pending request buffer
``QUEUE_ENTRIES``      6      triangle output queue
=====================  =====  ==========================================

Memories
--------

Rows are eight bits in every bank. Read data appears in the cycle after the read,
as the fakeram macros give it, and is undefined in any cycle after a cycle with the
chip enable low. A write and a read never share a cycle on one bank.

=================================  ======================  ===============================
memory                             row                     word
=================================  ======================  ===============================
encoded bank ``b`` (0 to 3)        ``{set, way, half}``    bits ``512*half + 128*b + 127``
                                                           down to ``512*half + 128*b``
                                                           of the block
encoded tag RAM ``w``              ``set``                 ``{2'b00, tag[25:0]}``
vertex copy ``c``, bank ``k``      ``{slot, v[3:1]}``      vertex ``v`` with ``v[0] = k``:
                                                           ``{32'b0, z, y, x}``
index table                        ``{slot, t[3:1]}``      ``{40'b0, triangle t|1,
                                                           triangle t&~1}``, 12 bits each
                                                           ``{i2, i1, i0}``
=================================  ======================  ===============================

A fill beat ``k`` writes half ``k/2`` of banks ``2*(k%2)`` and ``2*(k%2)+1``, so
``fill_data[127:0]`` goes to the lower bank of the pair. The decoder reads half
``h`` of all four banks in one cycle and receives bits ``512*h+511`` to ``512*h``.
The index table holds absolute vertex indices, already summed.

glc_lookup and glc_encoded_store
--------------------------------

These two units own the request port, the fill and miss ports, the decoded tags
and every table of the protocol. Their signals to each other are private. Toward
the rest of the block they have the following.

Hit to assembly (valid/ready, from ``glc_lookup``):

=============================  =====  ==========================================
signal                         width  meaning
=============================  =====  ==========================================
``hit_valid``                  1      a request whose slot is decoded
``hit_ready``                  1      from assembly
``hit_slot``                   5
``hit_mask``                   16     ``req_mask`` as received
``hit_tag``                    8      ``req_tag``
``hit_triangle_count``         5      0 to 16, from the slot
``hit_primitive_base``         32     from the slot
=============================  =====  ==========================================

``hit_*`` are driven from registers of the lookup. For a request that hits a decoded
slot with the pending buffer empty and assembly ready, ``hit_valid`` rises in the
cycle after the request handshake (cycle 1 of the hit table) and the transfer
happens in cycle 2. Assembly uses ``hit_*`` combinationally in that cycle to
address the index table.

Decode command (valid/ready, from ``glc_lookup`` to ``glc_decoder``):
``decode_valid``, ``decode_ready``, ``decode_slot`` (5), ``decode_set`` (6),
``decode_way`` (1). Issued only when the way holds the whole block (valid and not
fill-pending).

Decode done (from ``glc_decoder``, one-cycle pulse): ``done_valid``, ``done_slot``
(5), ``done_triangle_count`` (5), ``done_primitive_base`` (32). It comes in the
cycle after the last vertex-store write of the block, so a hit dispatched on it
reads only written rows. The triangle count saturates at 16 (a header value above
16 reads as 16), and the vertex count field is not used because every slot is
decoded.

Encoded read port (``glc_decoder`` to ``glc_encoded_store``):

=============================  =====  ==========================================
``encoded_read_valid``         1      decoder asks to read one half-block row
``encoded_read_row``           8      ``{set, way, half}``
``encoded_read_grant``         1      the read happens in this cycle; low in any
                                      cycle with a fill write
``encoded_read_data``          512    in the cycle after a granted read
=============================  =====  ==========================================

Assembly slot use (from ``glc_assembly``): ``assembly_busy`` (1) and
``assembly_slot`` (5) name the slot of the request that assembly holds, or of the
read in flight when it holds none. The lookup never chooses that slot, nor a slot
that a pending entry or ``hit_*`` names, as a victim. ``assembly_busy`` stays high
until the last triangle has left the port, so a flush that waits for it also drains
the output queue.

Events for the counters (from ``glc_lookup``):

========================  =====  ===========================================================
signal                    width  meaning
========================  =====  ===========================================================
``event_decoded_hit``     1      a request found its block in a slot, decoded, or decoding
                                 with the allocating request's encoded lookup returned as a
                                 hit
``event_waiting_hits``    3      the number of requests that found the block decoding while
                                 the allocating request's lookup was still open, given once
                                 in the cycle after that lookup returns a hit
``event_encoded_hit``     1      a request found its block in no slot and valid in the
                                 encoded store
``event_miss``            1      a miss request was sent to L1
========================  =====  ===========================================================

Each accepted request is counted once in one of these, except one that finds its block
fill-pending or waits on a lookup that returns a miss, which is counted in none. A
retry counts nothing. ``DECODED_HITS`` adds ``event_decoded_hit`` and
``event_waiting_hits``.

Control from the ring (core side, synchronised): ``block_enable`` (level; while low
``req_ready`` is low), ``flush_request`` (four-phase request level) and
``flush_acknowledge`` (four-phase acknowledge from the lookup, raised when the
flush has cleared every valid bit, held until ``flush_request`` falls).

glc_decoder
-----------

Parameter ``LANES`` (1 to 3). Besides the decode command, done and encoded read
port above:

=============================  ======  ==========================================
``store_request``              1       to assembly and the vertex store; held high
                                       from P cycles before the first write (P,
                                       the rebuild depth, is 4) until the last
                                       write of the window
``store_yield``                1       from assembly; ``store_request`` may rise
                                       only in a cycle where this is high
``vertex_write_enable``        2       one per bank parity, to all three copies
``vertex_write_row``           2 x 8
``vertex_write_data``          2 x 96  ``{z, y, x}``
``index_write_enable``         1
``index_write_row``            8
``index_write_data``           24      two triangles of ``{i2, i1, i0}``
``decode_span``                5       cycles from first to last vertex write of
                                       the last block (register, for the ring)
=============================  ======  ==========================================

With two or three lanes a window is 8 cycles and every cycle of it writes one
vertex to each bank parity. With one lane it is 16 cycles. The index writes of the
block fall in the same window.

glc_vertex_store
----------------

Holds the three copies of two ``glc_sram_256x128`` banks and the
``glc_sram_256x64`` index table. Decoder writes take the banks whenever their
enables are high. Otherwise assembly reads:

=============================  ======  ==========================================
``index_read_enable``          1
``index_read_row``             8
``index_read_data``            24      in the next cycle
``vertex_read_enable``         3       one per copy (corner)
``vertex_read_index``          3 x 4   vertex index per copy; bank ``index[0]``,
                                       row ``{vertex_read_slot, index[3:1]}``
``vertex_read_slot``           5
``vertex_read_data``           3 x 96  in the next cycle, through the bank
                                       multiplexer
=============================  ======  ==========================================

glc_assembly
------------

Takes ``hit_*``, reads the index table and the copies, and drives the ``tri_*``
port. It holds one current request and accepts the next in the cycle the current
one issues its last read, so one triangle a cycle is sustained. It issues no index
read in a cycle where ``store_request`` is high. ``store_yield`` is low from the end
of a decode window while the request that assembly held at that time still has
reads to issue. The queue holds ``QUEUE_ENTRIES`` triangles and stops issue by
credits, so ``tri_ready`` never stops a read in flight. Event ``event_triangle`` is
not needed, because the top counts ``tri_valid && tri_ready``.

glc_ring_node
-------------

Contains the ring side (packets, registers, shadows) on ``ring_clk`` and the core
side (counters, snapshot sender, flush handshake, enable synchronisers) on
``core_clk``. Core-side inputs are the four counter events, ``tri_valid && tri_ready``
and ``decode_span``. Outputs to the core are ``block_enable``, ``counter_enable``
(applied inside the node) and ``flush_request``, with ``flush_acknowledge`` back.
The triangle event is ``event_triangle``, which the top drives with ``tri_valid &&
tri_ready && !tri_none``. The node also takes the raw ``core_rst_n`` and
``test_mode`` for its own reset synchroniser on ``ring_clk``, and the ring ports of
``glc`` under the names ``ring_clock``, ``ring_reset_n``, ``ring_node_id``,
``ring_in_*`` and ``ring_out_*``.

Top level
---------

``glc`` holds the reset synchronisers and the fan-out registers, the units and the
wrappers. Scan ports stand in the RTL with ``scan_out`` tied low until stitching.
The fan-out gives each unit its own ``reset`` register. ``req_ready`` and
``fill_ready`` are the units' registered ready ANDed with a ``reset_done`` register
and with the core reset synchroniser's output, and ``tri_valid`` and ``miss_valid``
are the units' registered valid ANDed with that output, so all four fall as soon as
``core_rst_n`` falls.
