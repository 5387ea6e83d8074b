Protocol models
===============

The request, miss, fill and flush protocol of ``glc`` is checked by two Murphi
models in ``model/murphi``. The messages model follows every message at the
ports and across the ring crossing, and treats any message that its receiver
does not expect as an error. The lookup model runs ``glc_lookup`` and
``glc_encoded_store`` cycle by cycle with all their tables, together with the
decoder and assembly as far as they use those tables. Both are checked with
rumur, whose generated C is compiled with ``cc -O2 -mcx16`` and run on two
threads. ``make model`` runs ``model/murphi/run.sh``, which is kept outside CI.

Messages model
--------------

``glc_messages.m`` is an asynchronous model. Each port is a one-place channel
written by its sender and emptied by its receiver, and each side of the ring
crossing sees the other side's handshake level through a synchroniser that may
take any number of steps. The block itself is abstract. A block is absent,
fill-pending or present in the encoded store and absent, decoding or decoded
in the vertex store, a request waits on its block's decode, and assembly sends
one request at a time.

The traversal unit sends requests with a tag, a block and a triangle count of 0
or 2, and checks every triangle beat against the request of that tag. L1 takes
misses, then answers each with four beats in order, never interleaving two
fills but choosing freely among outstanding misses. The ring writes FLUSH,
pulses ``ring_rst_n`` and receives counter snapshots. ``core_rst_n`` resets the
core together with the traversal unit, the intersection unit and L1, and holds
the ring side of both core handshakes idle until its synchroniser releases.

Each unexpected arrival has its own error rule:

======================================================  ===========================
arrival                                                 receiver
======================================================  ===========================
request for a tag already in flight                     request port
miss for an id already outstanding                      L1
fill beat for a miss register with no miss outstanding  fill port
fill beat inside another fill                           fill port
fill beat out of order                                  fill port
triangle for a tag with no request                      intersection unit
triangle of another block                               intersection unit
beats of two requests interleave                        intersection unit
triangle out of order or wrongly marked                 intersection unit
flush request withdrawn before the acknowledge          core flush control
acknowledge without a flush request                     ring flush sender
======================================================  ===========================

The counter snapshot shares no state with the request traffic, so its rules
are enabled only while no request is outstanding. Resets can still fall in any
step of a snapshot. Replacement of slots and encoded ways, ``block_enable``,
counter values and ring packets are left to the lookup model and the bench.

Lookup model
------------

``glc_lookup.m`` advances one ``core_clk`` cycle per rule. The inputs of a
cycle are a request (tag, block and one or two selected triangles), a fill
beat and the slot that the replacement logic would choose. ``core_rst_n`` may
fall between any two cycles. The model holds these registers and tables:

=========================  ====================================================
item                       contents
=========================  ====================================================
request register           request accepted in the previous cycle
encoded stage              request, its new slot and the tags read last cycle
tag write                  way and tag written one cycle after the miss
decoded slots              block, state (empty, allocated, waiting for a fill,
                           queued, running, decoded), way, miss register
ways of the set            valid and fill-pending flops, tag RAM word, the
                           block held by each half of the encoded rows
miss registers             way and slot
fill register              beat received in the previous cycle
decode queue               slots in the order their decode was queued
decoder                    phase, slot, way, the block read from each half
hit register               ``hit_*``
assembly                   current request, index read stage, vertex read
                           stage, ``store_yield``
=========================  ====================================================

A request is looked up in the cycle after the handshake. A decoded hit goes to
the hit register, a request to a decoding slot waits in the pending buffer,
and a decoded miss allocates a slot and reads the tag RAM. In the next cycle
the encoded compare queues a decode, takes a miss, or leaves the request in the
pending buffer to retry. The decoder takes the head of the decode queue, reads
both halves of the way (never in a cycle with a fill write), raises
``store_request`` when ``store_yield`` is high, writes after two cycles of
lead and signals done in the cycle after its last write. Assembly issues no
index read while ``store_request`` is high.

Where the specification leaves an order open, the model fixes one that covers
the others. Among pending entries the lowest tag retries or dispatches first,
and since the traversal unit chooses tags freely this covers every age order.
The slot victim is any eligible slot, which covers LRU.

Data is followed by block identity. A fill beat writes its block into one half
of the way, the decoder carries what it read into the slot, and every triangle
carries what its index and vertex reads found. Rows that a miss has given up,
and slots that were just allocated, read as undefined, so any read of them is
an error.

The model has one set with two ways, three blocks, three slots, two miss
registers, three pending entries and three request tags. This is the smallest
size at which a miss finds neither way free and has to retry. With
two pending entries or two slots that case never arises. The decode window is
two write cycles instead of eight, and the rebuild pipeline has no depth.

The model leaves out:

* flush, which the messages model covers,
* a second set, so the four-miss limit is never the reason for a retry,
* ``tri_ready`` and the output queue credits,
* ``block_enable`` and the counter events,
* any check of the rule that assembly keeps the store after a window. The rule
  is in the model, but with the short window and requests of at most two
  triangles it never holds off a decode. The bench figure
  ``hit_latency_decode_cycles`` covers it.
* the retimed lookup of the RTL. The model compares the encoded tags and decides
  the way in one cycle, and writes a new slot in the compare cycle. The RTL now
  registers the compare, decides the way and writes the slot a cycle later, with
  the tag and slot writes forwarded into the compare. The model has not been
  changed or run again for that timing, so the forwarding rests on the unit
  bench and the top-level bench alone.

Properties
----------

=========================================================  =========  ==========
property                                                   kind       model
=========================================================  =========  ==========
a fill-pending block has its miss register                 ownership  messages
at most one miss per block                                 ownership  messages
a slot is not replaced while a request names it            ownership  messages
a slot named by a request holds that request's block       ownership  lookup
assembly's slot holds its request's block                  ownership  lookup
a decode names a way holding the slot's block              ownership  lookup
a miss register names a fill-pending way of its block      ownership  lookup
a block has at most one slot, and is in at most one way    ownership  lookup
a decoded slot holds its own block                         data       lookup
request returned triangles of another block                data       lookup
triangle and fill errors in the table above                order      messages
triangles of a request out of order, or interleaved        order      lookup
vertex or index read in a decode write cycle               order      lookup
FLUSH reads 0 with a block still valid                     data       messages
no count from before a core reset reaches the ring         data       messages
snapshot acknowledged but not in the shadow                data       messages
every request completes and every flush ends               deadlock   messages
requests outstanding and nothing moves                     deadlock   lookup
=========================================================  =========  ==========

The messages model checks deadlock as a rumur liveness property. From every
reachable state, a state with no request outstanding and the flush handshake
idle must be reachable. A resets-off twin of every state keeps a core reset
from counting as the way out. The lookup model checks deadlock with a bounded
progress counter. While a request is outstanding and L1 owes no beat, a cycle
in which no triangle, decoder phase, index read, lookup or dispatch happens
counts up, and eight such cycles in a row are an error. A retry that fails
again is not progress.

Covers make each run fail if a case it was built for is never reached. They
include a miss that waits for a way, a fill write that holds off a decoder read,
a decode window asked for with assembly reads in flight, a core reset with a
miss outstanding and a ring reset during a flush drain.

Results
-------

=============  ==========  =========  =============
model          states      time (s)   result
=============  ==========  =========  =============
glc_messages   1,116,584   83         no error
glc_lookup     1,943,671   126        no error
=============  ==========  =========  =============

Times include generating and compiling the verifier and are for two threads on
a shared machine. Each model must finish within five minutes, and ``run.sh``
fails any run that does not. The whole of ``run.sh`` takes about ten minutes.

``run.sh`` also builds a copy of each model with one constant set to false and
expects the named failure. The first three constants are the rules as first
written, and the others remove a rule of the specification.

===============================  ============  ================================================
constant                         model         failure expected
===============================  ============  ================================================
RING_RESET_KEEPS_HANDSHAKES      messages      flush request withdrawn before the acknowledge
SLOT_VICTIM_NOT_DECODING         lookup        a slot named by a request holds that request's
                                               block
TAG_WRITE_FORWARD                lookup        a request with a new slot found its block
                                               fill-pending
RESET_CLEARS_FLAGS               messages      a fill-pending block has its miss register
FLUSH_DRAINS_ACCEPTED_ONLY       messages      every request completes and every flush ends
CORE_RESET_HOLDS_RING_SIDE       messages      no count from before a core reset reaches the
                                               ring
L1_KEEPS_FILLS_WHOLE             messages      fill beat inside another fill
WAY_VICTIM_UNNAMED               lookup        a decode names a way holding the slot's block
PENDING_MISS_RETRIES             lookup        requests outstanding and nothing moves
RESET_CLEARS_FLAGS               lookup        a request with a new slot found its block
                                               fill-pending
ASSEMBLY_YIELDS_STORE            lookup        index read in a decode write cycle
===============================  ============  ================================================

Rules for the RTL
-----------------

These rules were decided while writing the models, and the RTL must follow each.

1. An accepted request always finds the request register free and a pending
   entry for it, so ``req_ready``, a register, counts the requests that may
   still need an entry.
2. A tag read and a tag write never share a cycle of a tag RAM. The tag of a
   miss is written in a later cycle than the miss decision, and a lookup that
   would read in that cycle waits or retries.
3. The encoded compare uses the tag of any tag write to the same set and way
   that falls after its own tag read, in place of the tag read data
   (counterexample 2).
4. A slot is a victim only if it is not decoding and no pending entry,
   ``hit_*`` or assembly names it (counterexample 1). At full size a victim
   always exists, and the RTL asserts it.
5. A request that allocates a new slot never finds its block fill-pending,
   because the miss for that block already holds a decoding slot and later
   requests wait on that slot. The rule that later misses wait on the fill is
   carried by the decoding slot, and the RTL may assert that the case never
   occurs.
6. An encoded way stays named from the cycle its decode is queued until the
   decoder signals done, and from a miss decision until its tag write.
7. The fill port keeps one beat counter. A beat for a miss register with no
   miss outstanding, a beat of another id inside a fill and a beat out of order
   are errors.
8. A flush drains only requests that were accepted. A request held at the port
   with ``req_ready`` low does not delay it.
9. ``ring_rst_n`` clears the FLUSH register but never resets the ring side of a
   core handshake. Only the core reset synchroniser does. A flush already sent
   to the core runs to its acknowledge, and a FLUSH written meanwhile raises a
   new request only after that handshake has ended with the acknowledge low
   (counterexample 3).

The model also fixes some choices that the specification leaves open. Any
other choice is allowed if it keeps the rules above.

* ``req_ready`` is high only if fewer than ``PENDING_ENTRIES`` requests are in
  the request register, the encoded stage and the pending buffer, no pending
  entry waits to retry, and no tag write falls in that cycle.
* A tag write takes the tag RAM in the cycle after its miss decision, and the
  lookup stage waits in that cycle.
* Decodes start in the order they were queued.
* A pending entry whose slot is decoded takes the hit register before a hit in
  the lookup stage, which then waits in the pending buffer.
* A pending entry that found no way retries its tag read in the next cycle in
  which the lookup stage is free.

Counterexamples
---------------

1. Slot taken between lookup stages
   (``tests/cases/protocol_slot_in_flight.txt``). With the slot rule as first
   written, a slot was a victim unless a pending entry, ``hit_*`` or assembly
   named it. A request that has just allocated a slot sits in the encoded stage
   for one cycle and is named by none of them. The trace is three cycles long.

   ::

     cycle 2  request 0 (block 2) allocates slot 0, encoded stage
     cycle 3  request 0 waits on slot 0, miss 0 fills way 0 for it
              request 1 (block 1) misses the slots and takes slot 0
     invariant "a slot named by a request holds that request's block" failed

   The fix is rule 4. A decoding slot is never a victim, whatever names it.
   With strict LRU over 32 slots the slot allocated one cycle earlier is never
   the victim, so at full size the first rule fails only under a replacement
   order that is not strict LRU.

2. Tag read in the cycle before a tag write
   (``tests/cases/protocol_stale_tag.txt``). A miss for block Z chose way 0,
   which held block W, and wrote the tag one cycle later. A request for W read
   the tags in the cycle of that decision and compared them one cycle later,
   when the fill-pending bit of way 0 was already set. It found W
   fill-pending. Under the rule that a later miss waits on that fill, it waited
   on Z's slot and received Z's triangles as W's.

   ::

     cycle n    request 2 (block 0) encoded compare: way 0 (block 2) is the victim,
                tag write of block 0 to way 0 for cycle n+1
                request 1 (block 2) decoded miss, tags read: way 0 = block 2
     cycle n+1  request 1 encoded compare: way 0 fill-pending, tag block 2
     "a request with a new slot found its block fill-pending"

   The fix is rule 3, and rule 5 states the case that can no longer occur.

3. Ring reset during a flush drain
   (``tests/cases/protocol_ring_reset_flush.txt``). The specification let each sender
   leave reset waiting for the acknowledge to be low. A ring reset after the
   core had seen a flush request dropped that request before the acknowledge.

   ::

     ring writes FLUSH, sender raises the request, core samples it
     ring_rst_n pulse: register 0, request low, sender waits for ack low
     core starts the drain, then samples the request low
     "flush request withdrawn before the acknowledge"

   A first fix let the core finish any flush it had started. The model then
   found a false completion. After the ring reset the sender saw the
   acknowledge low and went idle. The ring wrote FLUSH again. The core finished
   the first flush and raised the acknowledge, and the sender, still seeing the
   acknowledge low, raised a new request. The core had already sampled the gap
   in the request, so it dropped the acknowledge and accepted a request that
   missed.
   The sender then took the late acknowledge as the completion of the second
   flush, and the assertion "FLUSH reads 0 with a block still valid" failed. The
   fix taken is rule 9, which keeps every four-phase handshake whole across a
   ring reset.
