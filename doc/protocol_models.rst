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

``glc_lookup.m`` advances one ``core_clk`` cycle per rule and follows the retimed
lookup of the RTL. The inputs of a cycle are a request (tag, block and one or two
selected triangles), a fill beat and, when the request register allocates a slot,
the victim. ``core_rst_n`` may fall between any two cycles. The model holds these
registers and tables:

=========================  ====================================================
item                       contents
=========================  ====================================================
request register           request accepted in the previous cycle
decoded slots              state (invalid, decoding, decoded), block, vertex data
allocation register        slot and block allocated in the cycle before, written
                           into the slot table at the end of this cycle
victim candidates          slots not decoding, not named in the cycle before
                           and not taken by the request of the cycle before,
                           and the slot of the last request
pending entries            one per request tag: state (lookup, looking, parked,
                           waiting for a fill, decode ready, decode issued,
                           waiting for its slot), slot, slot decoded, way
candidates                 retry, decode and dispatch, each chosen a cycle ahead
decode command             slot and way
lookup stage               entry whose tags were read in the cycle before, and
                           the tags read
decision stage             the registered tag compare per way, the compare with
                           the block decided ahead, the valid, fill-pending and
                           locked bits, the LRU bit and a last fill beat
decision ahead             way decided in the cycle before
tag write                  way and tag, a cycle after the decision
ways of the set            valid and fill-pending flops, LRU bit, tag RAM word,
                           the block held by each half of the encoded rows
miss registers             way and block
fill register              beat received in the previous cycle
decoder                    phase, slot, way, the block read from each half, and
                           the done pulse a cycle after the last write
hit register               ``hit_*``
assembly                   current request and one read stage
=========================  ====================================================

A request is compared with the decoded slots in the cycle after the handshake. The
slot that the request of the cycle before allocated is written only at the end of
this cycle, so the compare matches that slot through the allocation register. The
tag RAMs are read in the same cycle, before the compare is known, unless a retry
takes them or a tag write holds them. A decoded hit goes straight to the hit
register when no dispatch candidate waits, and any other request enters a pending
entry. A request that allocated a slot and read the tags has them compared in the
next cycle. The way is decided a cycle later from the registered compare, to which
the way decided in the cycle before and its tag write are added. A hit in the
encoded store queues a decode, and a miss takes a way and the miss register, and
writes the tag and the way's flops a cycle later. A lookup that finds no way parks
until a fill completes or an entry that named a way leaves, and then retries. The
decoder takes a command from the decode candidate, reads both halves of the way
(never in a cycle with a fill write), writes the slot in two cycles and signals done
in the next. Dispatch takes the oldest entry whose slot is decoded.

Where the specification leaves an order open, the model fixes one that covers the
others. Among pending entries the lowest tag stands for the oldest, and since the
traversal unit chooses tags freely this covers every age order. The victim slot is
any registered candidate other than the slot of the last request, which covers the
first and last free slot, the least recently used slot and its stand-in in the other
half. At full size the stand-in always exists. Every decoding slot is named by the
entry that allocated it, so eight entries, the hit register, assembly and the last
two requests rule out at most 12 slots. At least 20 of the 32 slots are then
candidates, and when no free slot can be taken at least 19 of them are used slots,
more than one half holds, so each half has one.

Data is followed by block identity. A fill beat writes its block into one half of
the way, the decoder carries what it read into the slot, and every triangle carries
what its reads found. A slot that has just been allocated and the rows of a way that
a miss has taken read as undefined, so any read of them is an error.

The model runs at two sizes, both with one set of two ways and three blocks. The
first has four slots, one miss register and three request tags. Three tags are the
fewest at which a miss finds neither way free and retries. With three slots the
request of the cycle, the one before it and a read still in assembly could name
every slot, which never happens at full size. With one miss register two misses are
never outstanding together, so a second run, the pair, has two tags, three slots and
two miss registers. In the pair, two misses to the set decide their ways in
consecutive cycles. The decode window is two write cycles instead of eight, and the
rebuild pipeline has no depth.

The model leaves out:

* flush, which the messages model covers,
* a second set, so every set compare of the forwarding is equal and the four-miss
  limit is never the reason for a retry,
* the count behind ``req_ready``. The model follows the RTL's formula, but with as
  many entries as tags an entry is always free. The RTL assertion
  ``entry_available`` checks it in every bench run.
* ``tri_ready``, the output queue credits, the second read stage of assembly and the
  store windows with their lead. The rule that assembly keeps the store after a
  window is covered by the bench figure ``hit_latency_decode_cycles`` and the RTL
  assertion ``no_read_in_window``.
* the miss port. L1 may answer from the cycle after the miss decision, earlier than
  the miss register allows, which covers every later answer.
* ``block_enable`` and the counter events,
* which slot the replacement takes among the candidates, and so the least recently
  used order of the slots.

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
a fill names a way reserved for its block                  ownership  lookup
a block has at most one slot, and is in at most one way    ownership  lookup
a decoded slot holds its own block                         data       lookup
request returned triangles of another block                data       lookup
triangle and fill errors in the table above                order      messages
triangles of a request out of order, or interleaved        order      lookup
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
in which no triangle, read, decoder step, decode command, dispatch, decoded
compare or way decision that hits or allocates happens counts up, and eight such
cycles in a row are an error. A retry and a lookup that parks again are not
progress.

Covers make each run fail if a case it was built for is never reached. They
include a miss that waits for a way (in the first size of the lookup model), a
fill write that holds off a decoder read, a request that matches the slot written
in its cycle, the victim stand-in, a retry, a tag write forwarded into the compare,
a decision right after an allocation, a hit held behind a dispatch candidate, a
core reset with a miss outstanding and a ring reset during a flush drain.

Results
-------

The results below are from ``make model`` at commit c1fd2a0, with the lookup
model following the retimed lookup of the RTL frozen at e52d668.

=================  ==========  =========  ===========  =============
model              states      time (s)   checker (s)  result
=================  ==========  =========  ===========  =============
glc_messages       1,116,584   81         73           no error
glc_lookup         1,772,556   218        154          no error
glc_lookup, pair   78,863      69         4            no error
=================  ==========  =========  ===========  =============

Times include generating and compiling the verifier, and the checker's own time
is given beside them. All are for two threads on a shared machine that other runs
loaded at the time. Each checker must finish within five minutes, and ``run.sh``
fails any run that does not. The whole of ``run.sh`` took 17 minutes.

``run.sh`` also builds a copy of a model with one constant set to false and expects
the named failure. The first two constants are the rules as first written, the
next three each drop one forwarding path of the retimed lookup, and the others
remove a rule of the specification. Each of these runs failed as expected in the
run above.

===============================  ==============  ==============================================
constant                         model           failure expected
===============================  ==============  ==============================================
RING_RESET_KEEPS_HANDSHAKES      messages        flush request withdrawn before the acknowledge
TAG_WRITE_FORWARD                lookup, pair    a request with a new slot found its block
                                                 fill-pending
SLOT_WRITE_FORWARD               lookup, pair    a block has at most one slot
VICTIM_STAND_IN                  lookup, pair    a slot named by a request holds that
                                                 request's block
DECISION_FORWARD                 lookup, pair    a fill names a way reserved for its block
RESET_CLEARS_FLAGS               messages        a fill-pending block has its miss register
FLUSH_DRAINS_ACCEPTED_ONLY       messages        every request completes and every flush ends
CORE_RESET_HOLDS_RING_SIDE       messages        no count from before a core reset reaches the
                                                 ring
L1_KEEPS_FILLS_WHOLE             messages        fill beat inside another fill
WAY_VICTIM_UNNAMED               lookup, pair    a decode names a way holding the slot's block
PENDING_MISS_RETRIES             lookup          requests outstanding and nothing moves
RESET_CLEARS_FLAGS               lookup, pair    a request with a new slot found its block
                                                 fill-pending
===============================  ==============  ==============================================

Without the slot write forwarded, a request to the block allocated in the cycle
before takes a second slot (four cycles). Without the stand-in, two requests
compared in consecutive cycles take one slot. Without the decision ahead, two misses
to one set in consecutive cycles decide the same way.

Two terms of the RTL are needed by no property of the model. The victim candidates
leave out decoding slots, but the entry that allocated a slot names it from the
cycle after the compare, and the allocation register and the last request cover
that cycle. The tag compare adds the way state written in its own cycle, but the
entry that took that way locks it, so only the least recently used order depends on
it. With the decoding test removed both sizes still passed (1,772,556 and 78,863
states), and with the written way state removed both passed as well (1,781,724 and
79,119 states). These runs were made by hand while the model was written, on a copy
that had a constant for each term, and are not part of ``run.sh``. The RTL keeps
both terms.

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

* ``req_ready`` is high while the pending entries, the request register and one
  more request leave an entry free, or while one more would fit and a dispatch
  frees an entry in that cycle.
* A tag write takes the tag RAM in the cycle after its way decision. A request
  that finds the tag RAM taken, or a retry waiting, enters its entry to retry.
* Decodes start oldest first, from a candidate chosen a cycle ahead.
* A dispatch candidate takes the hit register before a new hit, which then
  waits in a pending entry.
* A lookup that finds no way parks until a fill completes or an entry that named
  a way is dispatched, and then retries.

The retimed lookup adds three rules, each of which the lookup model shows to be
needed.

10. The decoded compare matches the slot that the allocation register writes in
    its cycle by the allocated block, and no longer by the block the slot held.
11. A victim candidate registered a cycle ahead is never the slot that the
    request of that cycle took.
12. The way decision adds the way decided in the cycle before as named, and, when
    that decision allocated, as valid and fill-pending with its tag.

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
   order that is not strict LRU. In the retimed lookup every request enters a
   pending entry in the cycle after its compare, so the first rule no longer
   fails in the model.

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
