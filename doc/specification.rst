Coppersmith-GLC specification
=============================

Coppersmith-GLC (``glc``) is the compressed-geometry leaf cache of one ray-tracing
core. The traversal unit asks for the triangles of one leaf block, chosen by a mask,
and the cache returns them as full FP32 triangles with a primitive ID. When the block
is already decoded, one triangle leaves per ``core_clk`` cycle. Blocks come from L1
in a compressed form of 128 bytes. They are kept in an encoded block store and
decoded into a vertex line store, which holds three copies of each vertex so that
triangle assembly can read the three corners of a triangle in one cycle. A register
ring node gives software the enables, a flush and the hit counters.

The block is built in ASAP7 with the kit's fakeram macros and closes at 943 ps at
the SS corner (0.63 V, 100 C), with hold also checked at FF. The GPU carries 96
copies, one per ray-tracing core, so the tile fixes the outline and the pin order.
What is seen at the ports and registers is specified in the interface chapter, and
the signals between units in the unit interfaces chapter.

Block format
------------

A block is 1024 bits. Bit 0 is bit 0 of byte 0, and fill beat k carries bits
256k+255 down to 256k.

============  =========================================================================
bits          field
============  =========================================================================
95:0          anchor x, y, z (FP32, x lowest)
103:96        shared exponent E
108:104       vertex count
113:109       triangle count
127:114       reserved
159:128       primitive ID base
735:160       16 vertex deltas of 36 bits, vertex i at bit 160+36i, each {dz, dy, dx}
              of 12-bit two's complement with dx lowest
927:736       16 triangles of 12 bits, triangle t at bit 736+12t, each three 4-bit index
              deltas with corner 0 lowest
1023:928      reserved
============  =========================================================================

The vertex count is not used, and all 16 vertex slots are decoded. A triangle count
above 16 is treated as 16.

Decode arithmetic
-----------------

Vertex rebuild
~~~~~~~~~~~~~~

Each component of a vertex is rebuilt from its anchor component and its delta (x
from anchor x and dx, y from anchor y and dy, z from anchor z and dz) as

    result = round_to_nearest_even(anchor + d * 2^(E-138))

where d is the 12-bit two's complement delta (-2048 to 2047) and E is the shared
exponent (0 to 255). E has no special values, so E = 0 scales by 2^-138. The sum is
formed exactly and rounded once to FP32. The result is bit exact and follows the
first row of this table that applies.

==============================  ==========================================================
case                            result
==============================  ==========================================================
d = 0                           the anchor, bit for bit (also -0, infinities and NaN)
anchor is a NaN (any payload)   0x7FC00000, the canonical quiet NaN
anchor is +infinity or          the anchor
-infinity
exact sum is zero               +0
any other case                  the exact sum rounded to nearest even. A magnitude that
                                rounds above the largest finite value gives infinity of
                                the sum's sign.
==============================  ==========================================================

Denormal anchors and denormal results follow IEEE 754 without flush to zero. Both
terms of the sum are multiples of 2^-149, so a sum in the denormal range is exact. A
vertex is {z, y, x}, 96 bits.

Index decode
~~~~~~~~~~~~

A running index r starts at 0 for each block. For triangle t from 0 to 15 and corner
c from 0 to 2, in that order, r becomes (r + delta[t][c]) mod 16 and index[t][c] is
the new r. Each index therefore depends on the one before it, including the deltas
of triangles at or above the triangle count. Corner N of triangle t is the rebuilt
vertex index[t][N], and the triangle's primitive ID is the base plus t, modulo 2^32.

Units and pipeline
------------------

=====================  ===================================================================
module                 contents
=====================  ===================================================================
``glc_lookup``         request register, 32 decoded-block tags in flops with the state,
                       triangle count and primitive base of each slot, slot replacement,
                       the 8-entry pending request buffer
``glc_encoded_store``  4 encoded banks, 2 tag RAMs, valid, fill-pending and LRU bits in
                       flops, 4 miss registers, the fill and miss ports
``glc_decoder``        1024-bit staging register, index loop, ``LANES`` instances of
                       ``glc_vertex_lane``
``glc_vertex_lane``    three FP32 rebuild datapaths (x, y, z), four pipeline stages
``glc_vertex_store``   three copies of two vertex banks, and the index table
``glc_assembly``       triangle selection, index and vertex reads, the output queue and
                       the triangle port
``glc_ring_node``      ring packets, registers, counter shadows, and the counters on the
                       core side
``glc_sync``,          two-flop synchronisers and reset synchronisers
``glc_reset_sync``
``glc_sram_*``,        one wrapper per macro kind and for the clock gate cell
``glc_clock_gate``
=====================  ===================================================================

A request to a decoded block runs through this pipeline. Cycle 0 is the request
handshake.

=======  ===============================================================================
cycle    work
=======  ===============================================================================
0        request handshake, request registered
1        compare with the 32 decoded tags, slot and hit registered
2        first selected triangle found, index table row {slot, t[3:1]} presented
3        index read data gives the corner indices, which address the vertex banks
         directly (bank index[0], row {slot, index[3:1]})
4        vertex read data through the bank multiplexer into the output queue
5        triangle on the port
=======  ===============================================================================

The hit latency is therefore 6 cycles, counting the handshake cycle and the port
cycle. Assembly issues one triangle a cycle and takes the next request in the cycle
in which the current one issues its last read, so hits sustain one triangle per
cycle across request boundaries. The output queue stops issue by credits, and
``tri_ready`` never stops a read in flight. The credit loop (issue, index read,
vertex read, port register and a registered credit return) is five cycles long, and
the queue has six entries.

A block that is not decoded goes to the decoder. The decoder reads the block from the
encoded banks in two cycles of 512 bits into its staging register, rebuilds two
vertices a cycle with two lanes, and sums six index deltas a cycle. Both loops finish
in 8 cycles. With one staging register the decoder serves a block every 10 + P
cycles, where P is the depth of the rebuild pipeline. The lanes have four stages,
so a block is served every 14 cycles.

A request whose block is valid in the encoded store and in no slot runs as follows
when the pipeline and the decoder are idle.

=========  =============================================================================
cycle      work
=========  =============================================================================
0          request handshake, request registered
1          the decoded compare misses, a slot is allocated and the tag RAMs are read
2          tag compare, registered
3          way decided, the pending entry waits for its decode
4          decode candidate chosen
5          decode command registered
6          the decoder takes the command
7, 8       two encoded reads, the lanes start in cycle 8
9 to 20    store request high, the 8 vertex-store writes in cycles 13 to 20 (LANES 2)
21         decode done, the slot becomes decoded
22         the entry is chosen for dispatch
23         hit register loaded
24 to 27   cycles 2 to 5 of the hit pipeline
=========  =============================================================================

This latency is therefore 28 cycles with two lanes, or 20 plus the decode window.
The tag RAMs are read in cycle 1, before the decoded compare is known, which saves
the two cycles that the request would otherwise spend waiting as a retry.

Memories
--------

=========================  ===================  =====  ========================  ====================
memory                     macro                count  row                       word
=========================  ===================  =====  ========================  ====================
encoded bank b (0 to 3)    ``fakeram_256x128``  4      {set, way, half}          128 bits of a block
encoded tag RAM w          ``fakeram7_64x28``   2      set                       26-bit tag
vertex copy c, bank k      ``fakeram_256x128``  6      {slot, v[3:1]}, v[0] = k  {32'b0, z, y, x}
index table                ``fakeram_256x64``   1      {slot, t[3:1]}            two index triples
=========================  ===================  =====  ========================  ====================

The encoded store is two-way with 64 sets, 16 KB in all. The set is ``req_addr[5:0]``
and the tag ``req_addr[31:6]``. A block occupies two rows in each of the four banks,
and half h of the block (bits 512h+511 down to 512h) lies in row {set, way, h}
across the four banks. Fill beat k writes half k/2 of banks 2(k mod 2) and
2(k mod 2)+1, and the decoder reads half h of all four banks in one cycle. The
valid, fill-pending and LRU bits of the ways are flops, so a core reset or a flush
clears them in one cycle whatever the tag RAMs hold.

The vertex store holds 32 decoded blocks, one per slot. Vertex v of slot s lies in
bank v mod 2 of each copy, so two lanes write two vertices a cycle into all three
copies. Copy c serves corner c. The index table holds the absolute indices of two
triangles per row, already summed.

The decoded tags are flops. Each slot holds the 32-bit block address, its state
(free, decoding or decoded), the triangle count and the primitive base.

The macros are single-port. Read data appears in the cycle after the read and is
undefined in a cycle that follows one with the chip enable low. The kit's
simulation models OR their writes and the 64x28 model has none, so all simulations
use the project's overwrite models with the kit's read timing.

Decode windows and store arbitration
------------------------------------

The vertex banks and the index table are shared by the decoder, which writes them,
and assembly, which reads them. The decoder raises its store request in the cycle
in which it starts its lanes, P = 4 cycles before its first write, and holds it
until its last write. Assembly issues no index read in a cycle in which the request
is high. The lead must be at least two cycles, so that the index and vertex reads
already in flight complete before the first write. The index and vertex writes of
one block share one window of 8 cycles (16 with one lane). The decoder gives the ring
node each window's span with a one-cycle ``decode_done`` in the cycle after its last
write, and ``DECODE_CYCLES`` takes the span only when ``counter_enable`` is 1 in that
cycle (interface, Ring node, Registers; since release 1.3).

The store request may rise only while assembly yields. After each window, assembly
keeps the store until the request that it held at the end of the window has issued
its last read, so a run of decodes cannot starve hits. A hit that meets a window
waits at most for the window and its lead, so its latency is at most 6 + P + 8 = 18
cycles with two lanes. This worst case is measured by the bench as
``hit_latency_decode_cycles``.

In the encoded banks, fill writes have priority over decoder reads. A decoder read
that meets a fill beat is refused and repeated in a later cycle, so fills are never
stalled.

Replacement
-----------

A request whose block is in a decoded slot waits for the decode if the slot is still
decoding, and then goes to assembly. A request that misses the decoded tags
allocates a slot at once, marked decoding, so that later requests to the block wait
on that slot and the block is not decoded twice at the same time. If the block is
valid in the encoded store a decode is queued at once, and otherwise the decode
follows the block's fill. A free slot is taken first. Otherwise the victim is the
least recently used slot that is not decoding and that no pending request, hit on
its way to assembly, assembly's current request or read in flight names. A slot is
used each time a request to it is loaded into the hit register. The victim
candidates are registered a cycle ahead of the compare. When the request of the
cycle before has just taken the candidate, a stand-in from the other half of the
slots is used, so the choice is then not strictly the least recently used one. The
slot is written in the cycle after the compare, and the compare forwards that write.
The pending buffer has 8 entries and the store 32 slots, so a victim always exists,
and waiting entries are dispatched oldest first.

A request whose block is not in the encoded store takes an encoded way and a miss
register, sets the way's fill-pending bit and sends one miss. Later requests to the
same block wait on that fill, and no second miss is sent for it. A way is a victim
only if it is not fill-pending and no pending request, queued or running decode, or
tag write in flight names its {set, way}. An invalid way is taken first, otherwise
the least recently used one. A way is used by each lookup that finds its block (an
encoded hit) and by each lookup that allocates it to a miss. A decoded hit stops
after its tag read, and fills and decodes use no way, so none of them changes the
order of the set. The tag compare is registered, the way is decided a cycle later
and the set state written a cycle after that, with every tag write forwarded into
both stages. A miss that finds no eligible way or no free miss register waits in the
pending buffer and retries. When the fill's last beat is written, the way becomes
valid, the miss register is freed and the decode of the block is queued.

When requests come one at a time, each offered after the one before has returned its
last beat and with no fill outstanding, no stand-in is used, and nothing in flight
names a slot or a way other than the most recently used one. Both stores then
replace in strict least recently used order, so the decoded store holds the last 32
different blocks requested. The interface chapter gives this order as seen at the
ports.

Flush
-----

A flush stops intake (``req_ready`` low), lets the accepted requests finish with all
their triangles sent and the outstanding fills finish, then clears all slot valid bits
and all encoded valid bits in one cycle. It then reports completion. Intake resumes
only when the request falls, after the ring side has taken the completion, because
until then a ``FLUSH`` write joins the flush under way and a block fetched in that
time would survive it. The request comes from the ring over a four-phase handshake,
described under clock-domain crossings below.

Clocks
------

=============  ===============  ================  ===============================
clock          ``func`` period  ``shift`` period  enters
=============  ===============  ================  ===============================
``core_clk``   943 ps           10 ns             south edge
``ring_clk``   5 ns             10 ns             west edge
=============  ===============  ================  ===============================

The two clocks are asynchronous. Setup uncertainty is 28 ps and hold uncertainty
8 ps on both.

Resets
------

No ASAP7 scan flop has an asynchronous reset, so all registers are reset
synchronously. Two resets enter the block.

``core_rst_n`` is the ray core's reset, and the traversal unit, the intersection unit
and L1 are reset with the block. It is asserted asynchronously and released through
``glc_reset_sync`` on ``core_clk`` (two flops, asynchronous assert, synchronous
release). Two stages of plain registers fan it out to the units as ``reset``. A
``reset_done`` register stays low until the fan-out has completed, and ``req_ready``
and ``fill_ready`` are the units' registered readies ANDed with ``reset_done`` and
with the synchroniser output. Both readies therefore fall as soon as ``core_rst_n``
falls and rise once the fan-out has completed after it rises.

``core_rst_n`` also enters the ring domain through a second ``glc_reset_sync`` on
``ring_clk``, followed by two more ring-clocked flops. The ring logic that a core
reset clears (the counter shadows and the ring side of each handshake) takes its
reset from the second of these flops, never from the synchroniser output itself.
The asynchronous assertion would otherwise reach the D inputs of synchronously reset
registers at any time in the ring cycle and could leave a shadow half cleared. The
ring registers themselves (the enables and the held flush request) are not cleared
by a core reset. The enable synchronisers on the core side have no reset, so a core
reset does not change the enables that the core sees.

``ring_rst_n`` is synchronous to ``ring_clk``. The ring has no ready signal, so the
ring's master releases it on a ring edge and it is timed as a ring input. The node
uses it directly as its synchronous reset. It has 3 ns left after its 2.0 ns budget,
which is ample for a node of this size, and a packet in the first ring cycle after
the release is handled.

The core reset must last at least two ``ring_clk`` periods (10 ns) plus two
``core_clk`` cycles. The second ring-side flop takes the reset at the second ring
edge after ``core_rst_n`` falls, at most two ring periods later, and counter reads
answered from the next edge on return 0. A reset that lasts past that second edge
therefore returns 0 to a counter read in the first ring cycle after it ends. The two
core cycles are a margin, so
that a pulse near the ring minimum still spans two core edges whatever the phase of
the two clocks.

A reset of one domain alone leaves the other running. Its effects at the ports are
given in the interface chapter.

Modes
-----

=========  ===========  =============  ============================================
mode       ``scan_en``  ``test_mode``  use
=========  ===========  =============  ============================================
``func``   0            0              normal operation
``shift``  1            1              scan shift at 100 MHz, both clocks from
                                       their own ports
=========  ===========  =============  ============================================

With ``test_mode`` at 1 the reset synchronisers pass the port reset directly, so
scan controls the resets.

Clock-domain crossings
----------------------

==========================  ==============  ====================================================
signal                      direction       scheme
==========================  ==============  ====================================================
``block_enable``,           ring to core    two-flop synchroniser (``glc_sync``) per level
``counter_enable``
flush request and           ring to core,   four-phase handshake, each level through a two-flop
acknowledge                 core to ring    synchroniser
counter and                 core to ring    periodic snapshot over a four-phase handshake,
``DECODE_CYCLES`` snapshot                  data held stable while the request is high
``core_rst_n``              port to core    ``glc_reset_sync``
``core_rst_n``              port to ring    ``glc_reset_sync`` and two ring flops
``ring_rst_n``              port to ring    synchronous, timed as a ring input
==========================  ==============  ====================================================

Every four-phase sender leaves reset waiting for the acknowledge to be low, so a
reset of either side returns both to idle without a false event. The flush request
is held in a ring register that a core reset does not clear. While the ring side of
the handshake is held in reset the request waits, and it is sent once the handshake
is released. ``FLUSH`` reads 1 until the core acknowledges a completed flush. A
periodic snapshot refreshes the shadows.

Scan and clock gating
---------------------

All registers except the flops of the reset synchronisers are scan flops
(``SDFHx*``). The ASAP7 scan flop has only an inverted output, so the chains invert.
There are 16 chains in the core domain on ``scan_in[15:0]`` and ``scan_out[15:0]``,
and one in the ring domain on ``scan_in[16]`` and ``scan_out[16]``. No chain crosses
a domain or ends on a synchroniser's first stage. The chains are stitched by
placement in the flow, and ``scan_out`` is tied low in the RTL.

Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``glc_clock_gate``, with ``scan_en`` on
the test enable so that gated registers shift. They gate the staging register
halves and other wide registers that load rarely (decoded tag entries and pending
entries). The gates sit below the trunk taps.

The four encoded banks and the two tag RAMs are each clocked through a gate of
their own, whose enable is the macro's chip enable, so that a macro sees a clock
edge only in a cycle that reads or writes it. The gate is transparent while the
clock is low, so the enable must meet the gate's setup at the rising edge, as the
chip enable meets the macro's. With the clock stopped the macro keeps its read
data, where an ungated macro with the chip enable low leaves it undefined, and no
unit reads a macro's data in a cycle after it was not accessed. In scan shift the
test enable opens the gates, so the macros are clocked as before. The macros have
no reset, so no gate needs to open during reset. The gates save power that the
macros' views charge at their clock pins (see Power). The vertex banks and the
index table stay ungated (see Power).

The chains are stitched twice. After global placement they follow the placement
alone. Once the clock tree is built they are stitched again with the flops of each
leaf clock net kept together, so that a chain moves to another clock branch only
between groups and the hold repair on the scan inputs stays small.

Clock tree
----------

The core tree is built by script from the floorplan (``flow/scripts/clock_tree.tcl``)
before the tree builder runs. All registers and macros lie in the logic band and
along the south edge of the macro row, so the tree runs along the band.

=============  =======================================================  ============
level          cell and place                                           count
=============  =======================================================  ============
root           ``BUFx16f`` in the middle of the band                    1
spine          ``BUFx16f`` in the middle of each half of the band       2
tap            ``BUFx12f`` for up to 12 groups of one of eight          22
               equal columns of the band
group          ``BUFx12f``, one for up to eight leaf drivers within     about 180
               48 um
leaf driver    ``BUFx3`` or ``BUFx6f`` for up to 20 free registers      about 1,160
               within 24 um, or a clock gate (``ICGx2`` to
               ``ICGx4``) for up to 10 of its own registers within
               24 um
macro tap      ``BUFx6f`` or ``BUFx12f`` under each half of the         2
               macro row, fed from the spine
macro group    ``BUFx3`` to ``BUFx12f`` for two macros within 72 um     8
macro leaf     ``BUFx4`` to ``BUFx12f`` beside each ungated macro       7
               clock pin
gate tap       ``BUFx12f`` under each half of the macro row for the     1
               gated macros, fed from the spine
macro gate     the macro's own gate (``ICGx4``, ``ICGx5p33DC`` or       6
               ``ICGx8DC``, LVT) beside its clock pin
=============  =======================================================  ============

Free and gated registers lie at the same depth, four cells below the root. A clock
gate whose registers spread wider than one cluster is cloned, one copy for each
cluster, each copy with the same enable and test enable, and each copy is placed
at the middle of its registers. A cluster of five registers or fewer is never cut
for its size. Macro clock pins lie on a branch of the same trunk, at the same depth
as the registers. A gated macro's gate stands in for the macro group and leaf
buffers, one level higher, because a gate is slower than a buffer at the same
load (an ``ICGx4`` 37 ps slower than a ``BUFx12f`` at 23 fF at SS). With the group
buffer kept above it, one tag RAM's gate at the fastest size was clocked 3 ps after
the tag RAM's feeders by the placement estimate. The ring clock is small (196 sinks), and the tree builder builds
its tree from the port.

Skew is trimmed where it arises, by cell size. Each macro tap, then each group
buffer, and then each leaf driver, takes the next faster cell when its sinks arrive
more than a tolerance (6 ps for macro taps and leaves, 8 ps for groups) after its aim,
and the next slower one when they arrive that much earlier. A register driver aims at
the median register leaf. The sizes run in order of delay at
the loads met here (``BUFx3``, ``BUFx6f``, ``BUFx12f`` and ``ICGx2``, ``ICGx3``,
``ICGx4``), because ``BUFx4`` and ``BUFx8`` are slower than the size below them. No
driver goes below the size that its load needs to keep the slew at a register clock
pin under 60 ps at TT. A macro's leaf, group and tap aim at 18 ps ahead of the mean
arrival at the registers that feed the macro (a group or tap at the mean of its
macros' aims). No delay cell is added to the tree.

Two changes follow run r7. There a clock gate drove up to 12 registers, and one
``ICGx4`` with 12 registers over 24 um gave 60.45 ps at a clock pin at TT, so a gate
now drives 10 at most. Only the macro leaves aimed at the macro lead, and five macros
stayed 4 to 13 ps after their feeders by the placement estimate with their leaves at
the largest size, behind macro taps that were never sized; the macro taps and groups
now aim at the macros too. On run r7's global-routed database the placement estimate
of each macro's lead was within 4.1 ps of the lead read by the skew script on the
final database with the final stage's extraction, for 11 of the 13 macros, and
11.3 ps larger at most, and 3 ps larger on average; the aim of 18 ps (15 ps in run
r7) puts the routed leads near the middle of the window.

The trunk is every net from the port down to the nets that feed leaf drivers, clock
gates included (see Clock trunk), about 220 nets. The counts are those of run r8's
tree stage (run r7, with up to 12 registers a gate: 19 taps, about 160 groups, 975
leaf drivers, 194 trunk nets).

Insertion and OCV
~~~~~~~~~~~~~~~~~

The insertion delay at SS, with placement parasitics and the M6 wire model, is
about 270 ps at the median register leaf on the placement of trial p6h, and the
register leaves (the mean arrival at the registers of each leaf net) range from
236 to 296 ps. Leaf nets route on M2 to M5 and not on M6, so the skew script, which
reads all clock nets with the platform's clock wire model, reads about 10 ps later
and a somewhat wider range on the same database.

Sign-off applies 5% OCV to the late launch and the early capture clock, except on the
path that both share. A path inside one tap shares everything down to the tap
output (about 200 ps), so the pessimism is 10% of the remaining 70 ps, about 7 ps.
Between taps of one half the shared path ends at the spine output (about 150 ps),
which leaves about 12 ps, and between the halves at the root output (about 85 ps),
which leaves about 19 ps. The balanced tree of the earlier runs shared only the port
and cost about 44 ps on the same paths. A path from a port gets no such credit and
pays 5% on the whole capture clock, about 14 ps.

A clock gate's clock arrives one leaf-driver delay (30 to 60 ps) ahead of its
registers, so an enable path gets that much less time than a path between two
registers, and the gate's own enable setup (about 87 ps at SS) on top. Every enable
that reaches a cloned gate also fans out to all of its copies. The repair after the
tree buffers these paths.

Repairs before and after routing
--------------------------------

The block is repaired to margin before the detailed route, so that the route stage
meets timing and the electrical limits by itself, and the stage after routing changes
no wire.

On the flow of commit 6a2073a (run b1, run r3's flow again), the repair after global
routing left setup at +0.03 ps at SS and hold at +15.0 ps, and the extraction of the
routed block read -12.8 ps of setup at SS and +1.1 ps of hold at FF: the estimates
are about 13 ps optimistic on both. Run r7, repaired with 0 ps of setup margin, missed
setup by 5.5 ps after routing, and 79 clock-gate SE pins that the global-route
estimate held under 320 ps read up to 368 ps (15% over) once extracted. The repairs
after the tree and after global routing therefore run with these margins
(``flow/config.mk``).

The six gated macros hang on the gate taps, long wire-heavy nets that the estimates
read faster than the extraction. In run r20 fill data into encoded bank 0, which the
global-route repair had held at 15 ps of hold or more (it put no hold cell there),
signed off at +0.6 ps at FF, 14.4 ps less. A hold margin of 22 ps for the whole block
was tried next: the tree stage then found 7,495 endpoints under it and inserted 8,528
hold buffers, against 1,945 at 15 ps, and the run was stopped there. The flow's own
SDC mode (``constraints/glc.sdc``, mode ``flow``) instead gives the clock pins of the
six gated macros a hold uncertainty of 16 ps in place of the clock's 8 ps, so that
the repairs hold their inputs 8 ps further out; no sign-off mode reads it.

=====================  ==========================================================
repair                 margin
=====================  ==========================================================
setup                  20 ps at SS (tree and global route)
hold                   15 ps at FF (tree and global route)
slew and capacitance   20% on the limits (placement and global route)
macro input hold       after the global-route repair, every macro input behind more
                       than one hold cell gets exactly one ``HB`` delay cell in place
                       of its chain, to the 15 ps hold margin
                       (``flow/scripts/grt_post.tcl``, ``macro_hold.tcl``)
gated macro inputs     16 ps of hold uncertainty at the six gated macros' clock pins
                       in place of 8 ps (flow SDC mode only)
shared hold cells      before the detailed route, a macro input still behind more
                       than one hold cell loses the hold cells that feed only such
                       inputs; the one that other ends share is sized up to the
                       15 ps margin within 10 ps of setup at SS. Where that leaves
                       an input short, the shared cell is taken out, and each such
                       input and each other end behind it that falls below the
                       margin gets one delay cell of its own in front of its pin.
                       A macro input still behind more than one hold cell stops
                       the stage (``flow/scripts/route_pre.tcl``,
                       ``macro_hold_shared.tcl``)
long port nets         the first port hold buffer of a path stands half way
                       between the net's driver and the load when they are more
                       than 100 um apart (``route_pre.tcl``)
=====================  ==========================================================

The last two rows came from the first sign-off of run r23 (a clean checkout of
f13656d): the repairs after the tree, held 8 ps further out at the gated macros,
had put hold cells on register outputs that feed a gated macro's address and
other ends too, and four macro inputs stayed behind two hold cells (tag RAM 0's
``addr_in[1]`` and ``addr_in[4]``, the encoded banks 2 and 3's ``addr_in[0]``),
which the macro-input hold stage leaves where a hold cell is shared. The same run
read 348 ps of slew at SS (limit 320 ps) at the input of ``scan_in[1]``'s first
port hold buffer, 196 um from the port buffer at the east edge. Run on r23's
global-route database alone, the route stage's new step left no macro input behind
more than one hold cell (18.3 to 20.0 ps of hold at FF in the flow's SDC mode) and
split 6 port paths.

Every data port meets a buffer and nothing else (``flow/scripts/grt_pre.tcl``): in
run r7 placement had left ``scan_in[9]`` without one.

Each input port has a minimum input delay of 0 ps against the register nearest the
mean clock arrival, and its first register may be clocked well after the mean
(66 ps for the head of chain 14 in run r14). The global-route estimate reads a long
port net slower than its extraction: in run r14 the net from ``scan_in[14]``'s port
buffer to its chain head, 186 um long, read 33.7 fF and 59 ps of wire estimated and
21.7 fF and 39 ps routed, so the repair before the trunk stage held that path at
33.9 ps of estimated hold and sign-off read +1.7 ps at SS. A stage after the trunk
stage (``make port_hold``, ``flow/scripts/port_hold.tcl``) therefore routes the
placement globally afresh, in a session that keeps nothing, and finds the worst hold
path of each input port. A port whose path ends on a net longer than 50 um with less
than 40 ps of estimated hold, or on any net under the 15 ps hold margin, gets one
``BUFx2_ASAP7_75t_R`` for each 10 ps short, four at most, where the path's end has
three times that delay of setup to spare. The route stage inserts them at the end
pin (``flow/scripts/route_pre.tcl``) with every placed cell locked, since the
trunk's fixed wiring ends on the tree's pins, and routes them globally before the
trunk wiring is added. On run r16 the stage named 55 buffers at 33 port path
ends, the route stage placed them at most 1.1 um from their loads, and sign-off read
+25.4 ps of hold in ``shift`` at SS, where release 1.1 read +1.7 ps.

The stage after routing (``make eco``, ``flow/scripts/eco.tcl``) reads the routed and
filled database, extracts the parasitics with the kit's rules and reads them for each
corner, and reads the project SDC with the tree built, in the order sign-off uses; on
run r7's route its slack equalled sign-off's (setup -5.5 ps at SS). It then swaps the
threshold flavour of cells on the setup paths still short of a 10 ps margin
(``repair_timing -sequence vt_swap``). An LVT and an RVT cell of one function share
their layout and pins, and the stage stops if any swapped cell differs in size or pin
shapes, so every wire stays valid and nothing is routed again. On run r7's routed
database it swapped 10 cells and took setup at SS from -5.5 ps to +10.8 ps, hold
unchanged. From release 2.0 it also swaps LVT cells to RVT on hold paths under 8 ps at
FF (the +6 ps target and 2 ps), one cell of a path at a time, launching register
included, where the endpoint's hold improves and setup through the cell keeps the
10 ps margin at SS (``flow/scripts/hold_swap.tcl``); paths from ``scan_en`` and
``test_mode``, which only the flow's SDC mode times, are left out, and the gated
macros' flow-only hold uncertainty is taken off, since the extraction is what
sign-off reads. On run r21's routed block it swapped 13 registers that feed macro
write data straight, and FF hold went from +4.2 to +8.2 ps with setup at SS unchanged.
Slew and capacitance misses that the extraction finds are reported and left to
sign-off.

An incremental detailed route of repaired nets was tried three ways and is no longer
part of the flow. In runs r4 and r5 it ran inside the repair session on every net of
the block; the router reported a clean result, yet sign-off found 34,015 routing
violations, 28,600 DRC markers beyond a stock block's and 46 M2 shapes of the database
missing from the GDS, where the route stage's own route (run r3) was clean. In run r7
it ran in a process of its own with every unchanged wire kept, and read 819,546
violations in its first pass, about as many as the in-session route had read on run
r2's database. The cause was not found.

Power
-----

Power is judged at TT on the bench's workload run (sustained hits at one triangle a
cycle, with misses and decodes), at the signed-off period, with extracted
parasitics. Each macro is taken at its view's power plus the figure of the
specification's power budget (3 mW per 256x128, 2 mW per 256x64, 0.5 mW per
64x28).

The fakeram views charge 1.345 pJ at the clock pin on each clock edge, whether the
chip enable is high or not, which is 2.85 mW per macro at 1.06 GHz. On release 1.3
(run r19, 85.21 mW) the macros took 72.32 mW: 33.00 mW of fixed figures, 37.08 mW at
their clock pins, 1.68 mW of leakage and 0.56 mW at their other pins. The standard
cells took 12.89 mW.

=====================================  =========  ==============================
part (run r19)                         mW         note
=====================================  =========  ==============================
macros, fixed figures                  33.00      not the design's to change
macros, clock pins                     37.08      27.37 on cycles with the chip
                                                  enable low
macros, leakage and other pins         2.24
clock network                          5.36       buffers, gates and their nets
register clock pins                    3.59       2.78 on free registers
register data and logic                3.90
standard-cell leakage                  0.04
=====================================  =========  ==============================

Release 2.0 gates the clocks of the macros that are idle most of the time: the four
encoded banks (chip enable high in 3.3% of the workload's cycles) and the two tag
RAMs (7%), whose clock pins spent 16.3 mW on idle cycles (see Scan and clock
gating). The vertex banks (enabled in 36 to 44% of cycles) and the index table (73%)
stay ungated. A vertex bank's chip enable depends on the index table's read data in
the same cycle, and had 151 to 266 ps of setup slack at SS on run r19, the index
table's 104 ps. A gate's enable setup of about 87 ps and its earlier clock would take
most of that, for another 11 mW that the target does not need.

The standard cells hold little to win against the 8.5 mW that release 2.0 must save.
The largest free register group that loads while its value holds is ``lookup.age``
(496 registers, 0.61 mW at the clock pins), and the 20 largest such groups together
spend about 1.5 mW. Standard-cell leakage is 0.04 mW at TT, so threshold swaps gain
nothing worth a run. The breakdown is ``make power-breakdown`` on a sign-off folder
(run r19's: ``runs/r19_power_breakdown.txt``).

Ideas are judged at the clock tree stage with ``make power-estimate``: sign-off's
power check is run on the tree database for the workload's activity on that
netlist, and stops at extraction because nothing is routed. The estimate then times
that activity at TT with placement parasitics and the fixed figures. On run r19's
tree database it read 84.56 mW against sign-off's 85.21 mW, so every estimate is
corrected by +0.65 mW (``runs/r19_power_calibration.txt``).

Floorplan
---------

Outline
~~~~~~~

The outline is a 2:1 rectangle with its long edges north and south. The core, inside
a margin of about 1 um on each side, is sized so that the synthesized cells and the
macros fill 52% of it. Flops are counted at the size of their scan flops, so that
the utilization holds after the scan swap.

==================================  ==================================================
item                                value
==================================  ==================================================
macro area                          14,923 um2 (ten 256x128 at 1,404.5, one 256x64 at
                                    702.2, two 64x28 at 87.8)
cell area, synthesized at full      5,833 um2 (43,516 cells, flops at
size with two lanes                 DFFHQNx1 size)
core area at 52%                    41,940 um2
outline                             292.864 x 146.432 um
==================================  ==================================================

The die width and height are multiples of 0.256 um, four M6 and M7 pitches, so that
the reserved tracks line up across abutted tiles. The floorplan script derives the
outline from the synthesized netlist by query, rounds the height up to that grid and
makes the width twice the height.

Macro row
~~~~~~~~~

The ten 256x128 macros stand in one row along the north edge, 84 um tall. All pins of
a fakeram macro are on one 84 um side, so the macros stand in five facing pairs,
each pair facing a shared channel of about 20 um, and the pairs stand back to back.
Ten macros of 16.72 um and five channels take about 267 um. From west to east the
pairs are encoded banks 0 and 1, encoded banks 2 and 3, and vertex copies A, B and C
(corners 0, 1 and 2).

In its own orientation a bank has its clock, address and control pins at the north
end of its pin side and its read data at the south end. Each bank is turned so that
the clock, address and control pins are at its south end, next to the logic band.
The west bank of a pair, whose pins face east into the channel, is placed R180, and
the east bank, whose pins face west, is placed MX. The 25 fF clock pin is then a
short leaf net from the band, within the 60 ps clock slew limit, and the vertex
banks' address pins lie close to the index table. Read data leaves from the north
end of each bank and runs down its channel. An encoded pair carries about 530 nets
down its channel, which uses about half of the vertical tracks that 20 um offers on
M3, M5 and M7. Soft placement blockages keep logic out of the channels.

The encoded pairs stand above the fill and miss pins. Each vertex copy stands above
the 96 pins of its own corner, so its read data runs straight down its channel to
its output bits.

Logic band
~~~~~~~~~~

Below the macro row a band of about 60 um holds the logic. From west to east it holds
the ring node at the west edge, then the fill registers, tag RAMs and miss
registers, then the lookup and the decoder lanes, then the index table, assembly
and the output queue. The index table and both tag RAMs are placed in the band next
to the logic that drives them.

Pins
~~~~

The request, fill, miss and triangle interfaces sit on the south edge in data-flow
order, west to east: ``fill_*``, ``miss_*``, ``req_*``, ``core_clk``, ``core_rst_n``,
then the triangle port with ``tri_vertex0``, ``tri_vertex1`` and ``tri_vertex2`` each
under its vertex copy. The ring ports, with ``ring_clk`` and ``ring_rst_n``, are on the
west edge, and the scan ports and ``test_mode`` on the east edge. The north edge has no
pins. South pins are on M5 and west and east pins on M4. The order is written in the
pin-order file (``flow/pin_order.txt``), from which the floorplan places the pins and
which is delivered to integration.

Power grid
----------

The rails are M1 and M2 followpins. M5 straps cross the rows and pass over the
macros, where they reach the macros' M4 supply stripes. M6 and M7 carry single
minimum-width lines (0.032 um) on free tracks, one VDD and one VSS line every
2.048 um on each layer, joined by single V6 cuts. A wider line would need 0.072 um
of space and would close the reserved track beside it. Each 2.048 um holds 32
tracks, of which 8 are reserved and 2 carry the grid, leaving 22 for signals. M8 and
M9 form the top mesh, and the block's VDD and VSS pins are its M9 straps.

Every supply cut is enclosed by the metal below and above on two opposite sides as the
ASAP7 design rule manual (sections 3.13 to 3.19) asks: 11 nm for V3 into M4 and for V4 to
V7, 20 nm for V8. pdngen ends a supply line at its last via, and its generated M7 to M8
arrays have no M7 enclosure of their own, so an M7 line that ends inside an M8 stripe
would end 4 nm past its last cut. The top VSS M8 stripe reaches past the core's top edge,
which does this to every VSS M7 line. The floorplan stage measures each supply via array
against its own pads and the net's lines, holding each rule's larger figure on both
sides, lengthens the covering line past the array where neither pair of sides holds, and
stops if any array is still short after it reads the grid again. At the floorplan of the
current base, 141 VSS M7 lines end 11 nm past their top V7 cut in this way.

The static drop limit is 3% of the supply on each rail, VDD and VSS taken
separately, at the workload's power. The macros are taken at 3 mW per 256x128,
2 mW per 256x64 and 0.5 mW per 64x28, 33 mW in all. ``glc`` is hardened flat as the
only level of this project, so the whole limit belongs to it.

Manufacturability rules
-----------------------

One script derives the rules from the installed kit's track grid and applies them
before floorplanning. The rules only tighten the kit.

Reserved tracks
~~~~~~~~~~~~~~~

M6 tracks lie at y = 0.016 + 0.064k and M7 tracks at x = 0.016 + 0.064k, numbered
from the die origin. Tracks with k divisible by 4 are reserved for the ray-core
spine. Routing obstructions cover the reserved tracks over the whole die from
floorplanning to the end of routing, so that the grid, the pins and the router keep
off them. They are removed after routing.

The kit lets a wire of 0.032 um stand 0.032 um from its neighbour, and asks 0.072 um
beside any wider shape. A minimum-width wire on the track next to a reserved one
therefore leaves the spine free. Any M6 or M7 shape of the block must be of minimum
width, or stand at least 0.072 um from the edge of a minimum-width wire on the
nearest reserved track.

Padding
~~~~~~~

Each master with five or more signal pins (supply pins not counted) gets one
placement site of padding on each side. This covers the scan flops and the
four-input AOI and OAI cells. The masters are found from the library by query.

Clock trunk
~~~~~~~~~~~

A trunk net is any net of ``core_clk`` or ``ring_clk`` that feeds a clock buffer,
inverter or clock gate, since each of those drives a net of the tree below it. Trunk
nets route on M6 and M7 only, in minimum-width wire (double spacing is allowed,
double width is not). The other clock nets are leaf nets, from the leaf drivers to
register and macro clock pins, and may use any signal layer. A net that feeds clock
cells and registers alike is split, with its registers behind a buffer of their own.
The trunk exists only once the tree is built, so its layers are set at routing. The
same definition serves the routing layers and the rule check.

OpenROAD has no layer range for a single net. The global router gives the clock
range (M6 to M7) to nets marked as clocks that clock no register, and after global
routing every trunk guide below M6 is moved to M6 and M7, with a twin of the same
extent on the other layer and a guide on every layer up to M7 over each pin for its
via stack. The tree builder's double-spacing rule is taken off the clock nets,
because it does not fit the three free M6 tracks of each four.

Guides alone do not hold the trunk on M6 and M7: the detailed router, routing the
trunk among every other net, steps onto M5 between M6 tracks. Runs r1 to r5 (the
clock layer range, guides moved to M6 and M7, twin guides, on the balanced tree's
2,549 trunk nets) left between 1,709 and 2,316 trunk shapes on M2 to M5, and run r7
(twin guides on the designed tree's 194 trunk nets) 542. A fourth attempt routed the
trunk first and alone, with every other signal net made special so that the router
read it as fixed. With M2 to M5 also blocked outside a window of 0.4 um around each
trunk pin, each router pass took 14 minutes for the trunk alone and violations
remained after two passes. Without the blocking the trunk route reached zero
violations in four passes, but the router then crashed writing pin access points for
the nets held as special (signal 11 in ``dbITerm::setAccessPoint``, run r7 record).
That attempt was removed. Until commit 4ebb1db the flow routed the trunk on its twin
guides among every other net; it now has a trunk stage of its own (below).

``make trunk-breakdown`` sorts the count by layer and by distance from the nearest
pin of the net. On run r10's final database (the flow before the trunk stage) all 638 shapes lie within 5 um of a pin,
437 of them within 1 um and 185 within 2 um; 304 are M3 segments, 123 M4 and 39 M2
segments, 56 M5 segments, and the rest the vias between them (60 of them VIA56). The
router therefore leaves most trunk pins' via stacks on M2 to M4 and climbs to M6 up
to 2 um away, where the column above the pin is taken by other nets, and changes M6
track on M5 where M7 is taken. The rule check's via-stack window (0.5 um around a
pin) is not widened to meet the count.

The trunk routed alone on a copy of the global-route database, with every other
signal net removed, still leaves trunk shapes off M6/M7: 641 on 179 of the 220
trunk nets against 638 on 185 in the block's route (r10's database, router at zero
violations after four passes). The other nets are therefore not the cause. The
router joins trunk pins 1 to 2 um apart on M2 and M3, which costs less than the
climb to M6 and back (``clock_macro_tap_east_group_1_net`` joins its driver and two
loads 1.6 and 2.2 um away with 1.7 um of M3 and 1.6 um of M2).

``make wiring-case`` shows on the flow's gcd design how the detailed router treats
wiring already in a database. FIXED wiring is held exactly (108 of 108 nets), ROUTED
wiring is kept where it is clean (106 of 107), and a partly routed net is never
completed (none of 107, with the router reporting zero violations). Via stacks written
into a net's wiring before the detailed route would therefore leave the net open.

Obstructing M2 to M5 outside a window around each trunk pin first failed in every
form tried (trials t1b to t2b, ``runs/t1_trunk_trials.rst`` and
``runs/t2_trunk_trials.rst``): merged windows let the router join close pins inside
them (308 shapes), windows cut back to the midpoint between two pins of one net left
the via stacks too little room (58 violations in t1c; 6 shorts across the cut in
t2a, at clock-gate pins in neighbouring rows 0.2 um apart), and rounds routed in one
router session failed because the detailed router keeps the obstructions it read at
its first call for the rest of the session (t2b: round 2's shorts lay on round 1's
obstructions, already removed from the database). Via stacks written into the trunk
nets' wiring before the route are kept but never joined (``make stack-case``), and
the trunk routed alone with the signal layers set to M6 and M7 finds no path to the
M1 pins (DRT-0255).

The trunk stage (``make trunk``, between the global and the detailed route) routes
the trunk so:

- The trunk nets are routed alone on a copy of the global-route database, every other
  signal net removed, so each finds its M6 and M7 tracks and the column above its
  pins first.
- Each pin has a window of 0.5 um (the rule check's via-stack window) round its
  bounding box. M2 to M5 are obstructed everywhere else. Two windows of one net are
  cut back from the midpoint between their pins, except where the pins are under
  0.3 um apart: those keep whole windows, since a wire that joins them reaches at
  most 0.3 um plus a pin's height (0.08 to 0.2 um) past one of them.
  Such pins share one via stack region, and the router may join them on M1 to M5
  inside it: separate stacks for them found too little room (58 violations in
  t1c; in t2a, 6 shorts across the cut at clock-gate pins in neighbouring rows
  0.2 um apart). This allowance stands, and it is the only one: a join below M6
  between pins that do not chain under 0.3 um counts against the trunk rule
  (``make trunk-joins``, below).
- Nets whose windows meet are coloured into different rounds (6 rounds for the 220
  trunk nets: 108, 27, 63, 17, 4 and 1 nets). Each round runs in a router session of
  its own, with the nets of later rounds disconnected and the wiring of earlier
  rounds held FIXED, since the router reports no violation between a fixed wire and
  an obstruction.
- A net of a round may still pass through the window of another net of the same
  round. After the last round the rule check reads the trunk database, and each net
  it names is routed again alone in a repair round, with only its own windows open
  (two repair passes at most). The second pass cuts apart the windows of its pins
  under 0.3 um apart as well: the join allowance assumes short pins, and in run r21
  two clock-gate ``CLK`` pins 0.54 um wide, 0.11 um apart across and 0.23 um along,
  were joined on M2 by a wire across both, 0.66 um past either pin, in the main round
  and in the first pass. With the windows cut that net routed alone with 0 violations
  and no shape off M6/M7.
- Whole windows of three or more close pins still let the router join two of them
  that are 0.3 um or more apart, through a third pin's window: in run r24 an M2 wire
  joined two clock-gate ``CLK`` pins 0.598 um apart that way, and the rule check,
  which takes each shape within 0.5 um of a pin as a via stack, passed it. The
  confirm stage after the trunk stage (``make trunk_confirm``,
  ``flow/scripts/trunk_confirm.sh``) therefore reads the trunk database with the
  trunk-joins check as well as the rule check, and routes each net that either
  names again alone with the windows of all its pins cut apart. After two such
  passes a net that still fails either check stops the stage.
- The route stage gives every trunk net that wiring as FIXED before the detailed
  route of the other nets (``flow/scripts/route_pre.tcl``), and runs the trunk-joins
  check on the routed database before fill, so that a trunk net that the router
  changed below M6 stops the stage.

On the global-route database of runs r12 and r13 the six rounds ended with 0
violations after 4, 3, 31, 2, 2 and 2 passes and left 3 shapes, all of
``clock_root_net``, on M5 inside a window of ``clock_tap_3_3_net`` (same round) more
than 5 um from its own pins; one repair round took the count to 0 (trial t2c). The
trunk stage took about 45 minutes at 10 threads in run r13, and a repair round about
10 minutes. Run r14, a clean checkout of the stage with its repair rounds, did the
same in one command (2,589 s), and its trunk database equals r13b's byte for byte.

Rule check
~~~~~~~~~~

The rule check reads the routed block and its abstract and reports three counts,
each of which must be zero.

===========================  ===============================================================
count                        what it counts
===========================  ===============================================================
trunk segments off M6/M7     wire segments of trunk nets on any other layer, outside the
                             via stack at a pin
padding violations           padded cells with any cell other than fill within one site on
                             either side
shapes on reserved tracks    M6 and M7 shapes on a reserved track, or closer to it than the
                             kit's spacing for the shape's width
===========================  ===============================================================

It also fails when the abstract has an M6 or M7 obstruction over a reserved track,
and when it cannot read its input.

A via stack at a pin is a shape on M1 to M5, or a via up to M6, whose whole
rectangle lies within 0.5 um of the bounding box of one pin of its net. The rule
check applies this to each shape on its own, so a chain of such shapes can join
two close pins of one net below M6 and still pass. The trunk-joins check
(``scripts/trunk_joins.py``) reads each net's M1 to M5 shapes as connected groups
and lists every group that touches two or more pins of the net. A group is
allowed only where its pins form a chain with every gap between pin bounding
boxes under 0.3 um, the shared via stack region of the trunk stage; any other
group fails the check. On run r13b's final database it found 104 groups, all
allowed, with gaps of 0.061 to 0.274 um (median 0.220 um); on run r12's (the flow
before the trunk stage) it found 256, 233 of them not allowed.

Abstract
~~~~~~~~

The LEF abstract shows on M6 and M7 the block's real shapes only. The obstructions
over the reserved tracks are removed after routing, before the abstract is written,
and no layer is covered whole. The top can then route the spine over the block.

Spare cells
-----------

The block is placed 96 times in the GPU, so a logic fix after its base layers are
frozen must be made in metal and vias only. Spare cells placed with the block carry
such fixes. They sit in modules, each a row of cells on one tie cell, spread so
that every register and every macro pin group has a module nearby.

Module contents
~~~~~~~~~~~~~~~

A module holds the cells that the likely fixes of the lookup, decoder, assembly
and ring node need: counter bits, enables, handshake flags and select logic.
Every spare is an LVT cell, the flavour of the block's registers and most of its
logic, but the delay cell, which is RVT for the larger delay. The kit has no 2:1
multiplexer, so a select is built from the AO22 and an inverter, and a module has no
tie-high cell, so a constant 1 costs an inverter.

A module serves a single-bit control fix: one flag, counter bit or handshake
register with its next-state and select logic, as in the trial of the metal-only
stage (below). A fix that needs two registers or two XOR terms takes a second
module, 20 to 25 um away, and a select across a bus (an address or a data field)
needs one AO22 per bit and is not covered. The cells are x1 drives: at SS a NAND2
takes about 30 to 45 ps and an XOR2 or AO22 about 35 to 50 ps, so a fix of three or
four gates needs about 150 ps of setup slack. In the ring clock's 5 ns domain that
is always there. In the core domain a fix must lie off the paths within 150 ps of
the 943 ps period, since a metal change can neither resize a cell nor swap its
threshold flavour.

=========  =======================  ==================================================
kind       cell                     typical use
=========  =======================  ==================================================
dff        ``SDFHx1_ASAP7_75t_L``   flag, counter or handshake register; a scan flop,
                                    so that a register taken into use joins a chain
nand2      ``NAND2x1_ASAP7_75t_L``  enable and decode terms
nor2       ``NOR2x1_ASAP7_75t_L``   enable and decode terms
inv0       ``INVx1_ASAP7_75t_L``    inversion, select of the AO22 multiplexer
inv1       ``INVx1_ASAP7_75t_L``    inversion of a scan flop's ``QN``
buf        ``BUFx2_ASAP7_75t_L``    hold delay, fan-out
aoi21      ``AOI21x1_ASAP7_75t_L``  set and clear terms of a flag
oai21      ``OAI21x1_ASAP7_75t_L``  set and clear terms of a flag
ao22       ``AO22x1_ASAP7_75t_L``   2:1 multiplexer with ``inv0``
xor2       ``XOR2x1_ASAP7_75t_L``   counter bit, compare
hb         ``HB4xp67_ASAP7_75t_R``  hold delay, above all on a macro input, which needs
                                    50 ps of hold at every corner
tie        ``TIELOx1_ASAP7_75t_L``  holds every input of the module low
=========  =======================  ==================================================

Instances are named ``spare_<module>_<kind>``. The tie net is made as
``spare_<module>_tie`` and renamed ``spare_<module>_tie_net`` on the routed database
(``make ends``), since a Verilog netlist cannot hold a wire and a cell of one name.

Placement
~~~~~~~~~

The modules are placed after global placement (``flow/scripts/spares.tcl``) and
legalised with the rest of the block. A grid of at most 25 x 20 um is laid over the
extent of the registers, so that no point of it lies more than 16 um from a grid
point, and a module goes to each grid point with a register within 16 um. The
macro pins are taken in groups, the signal pins of one macro within one 20 um
stretch of its pin edge. For every group and register still farther than 16 um
from a module, a module goes to the point, among them and the midpoints of their
pairs, that reaches the most of them. One module then serves the facing pins of a
macro pair across their channel. Legalisation moves the cells a few micrometres, so
the stated distance is 20 um: every register lies within 20 um of a spare flop, and
every macro pin group within 20 um of a module centre. On run r16 this gave 54
modules (35 on the grid, 15 for macro pin groups, 4 over the ring node) and 648
cells, 1.32% of the block's instances. Its final database reads every register
within 15.2 um of a spare flop and every pin group within 16.6 um of a module.

The ring node's registers share the west end of the band with the fill registers,
so they are covered again at 10 um, which adds modules among them for fixes in
the ring clock's domain.

The count that these rules give follows the placement: release 2.0's development
run r20 got 53. The block keeps at least release 1.3's 54 modules
(``GLC_SPARE_MODULES``), so where the rules give fewer, each further module goes to
the register farthest from every module.

Ties and protection
~~~~~~~~~~~~~~~~~~~

Every input of a module's cells is on its tie net, the flop's ``CLK``, ``SE``, ``SI``
and ``D`` included, and every output is left unconnected. The supply pins are
connected first, since ``global_connect`` skips cells marked dont_touch. Then every
spare and each tie net is marked dont_touch, so that no repair, buffer removal or
resizing takes them.

A spare flop's clock pin is tied, so it is no sink of the clock tree. The tree, its
skew and the trunk nets are the same as without spares. A fix that takes a spare
flop connects its ``CLK`` to a leaf net of its domain, driven by a leaf buffer or a
clock gate. Such a net feeds only register and macro clock pins, so it stays a leaf
net under the trunk rules.

Spare flops are not on the scan chains. With a tied clock they could not shift, and
a chain through them would need their clocks on the tree. A fix that takes a spare
flop also stitches it into a chain of its domain in metal: its ``SI`` goes to the net
that fed the next flop's ``SI``, that flop's ``SI`` goes to the spare's ``QN``, and its
``SE`` to the chain's scan enable net. Every functional register, a fix's included,
is then on a chain, and the block keeps its 17 chains. The scan stitch leaves out
every spare flop (it runs before any change). The floorplan check, the scan shift
check and CI's placement check leave out only unused spare flops, whose every input
is on a tie cell and whose ``QN`` drives nothing; a spare flop with its clock tied but
any input or its output in use is a register that must be clocked and chained.

Rules, area and report
~~~~~~~~~~~~~~~~~~~~~~

Spares are ordinary cells for the manufacturability rules. The scan flop and the
AO22 have five signal pins and get padding, and spares have pins on M1 only, so no
spare touches a reserved track. They count in the SLVT share (none is SLVT) and in
utilization. The outline is derived from the synthesized netlist, which holds no
spares, so it does not move, and the spares raise the utilization after placement (run r16: 51.92% at floorplan,
54.18% routed, against 53.65% routed in run r14).

``make spares`` (``scripts/spare_check.py``) reads a database and reports the
modules with their kinds, centres and clock domains, the count and share of spare
cells, each register's distance to the nearest spare flop (maximum, mean, 95th
percentile and the worst 20), and each macro pin group's distance to the nearest
module centre. It fails (exit status 1) on a module that lacks a kind, a spare of
another master or of SLVT, an input or flop clock not on a tie cell, a connected
output, a spare or tie net without dont_touch, an unconnected supply pin, and a
register or pin group beyond 20 um. It fails with status 2 on a database it cannot
read. On a fix's database, ``--allow-used`` lists the spares in use instead of
failing on their outputs. ``make spares-cases`` writes bad copies of a database, one
for each fault, and fails unless each fails the check for its own reason.

Metal-only changes
------------------

A fix made after the base layers are frozen changes metal and vias only. It is
made on the base's final database from ``make final``, which the change reads and
never writes. The flow builds the base layers from ``rtl/``, and a metal-only change
never edits ``rtl/`` or ``tb/``. Its RTL and test edits are patches that the stage
applies to a copy, so that make can always rebuild the frozen base from the
checkout and the locked bench stays as it is. A production fix lives in
``eco/NAME/``, and the trial of the stage in ``tests/cases/eco_trial/``, each with
these files:

==============  ================================================================
file            contents
==============  ================================================================
``rtl.patch``   the RTL change as a patch of ``rtl/`` for ``patch -p1`` from the
                repository root, empty when the function does not change
``tb.patch``    optional: the test change as a patch of ``tb/``, in the same form
``change.eco``  the netlist edit, one statement a line, ``#`` starting a comment,
                written by the change's own script (``map.py``)
``timing.txt``  optional: pins whose worst paths the stage reports before and after
==============  ================================================================

======================================  ============================================
statement                               meaning
======================================  ============================================
``base SHA256``                         the SHA-256 of the base's ``6_final.odb``
                                        that the file was generated on, exactly once
``spare INSTANCE``                      the change takes this spare cell; only
                                        declared spares may be connected, and each
                                        must be free (every input on its module's tie
                                        net, no net on its outputs)
``net NAME``                            a new signal net
``connect INSTANCE PIN NET``            the pin leaves its net and joins NET, an
                                        existing net or one made by ``net``
``connect INSTANCE PIN NET from OLD``   as above, and the pin must be on OLD in the
                                        base (written for every pin of a base cell)
``tie INSTANCE PIN``                    an input of a declared spare that stays on
                                        its module's tie net, low, on purpose
======================================  ============================================

No cell is added, removed, moved or resized. The apply step stops on a change file
whose base hash is not the base's, on an unknown instance, pin or net, on a spare
that is not declared, already in use, or recorded in ``eco/spares_used.txt`` for
another released change, on a pin that is not on its ``from`` net, on a touched net
without exactly one driver, on a new net without a driver or a load, and on a pin of
a trunk net. It also stops on a spare taken into use with an input left on the tie
net that no ``tie`` line names, and on a spare flop that is not stitched into a
chain (its ``SI``, ``SE`` or ``CLK`` on the tie, or its ``QN`` not feeding exactly
one ``SI``). ``make eco-change-cases`` shows it stopping on each bad change file in
``tests/cases/eco_change_bad/``.

``eco/spares_used.txt`` records the spares that released changes took, one
``CHANGE SPARE`` a line. It starts empty on each new base. The map scripts (``scripts/eco_map.py``) pick only from the
others, the apply step refuses them to any other change, and the release's spare
check (``make spares`` with ``--used``) holds each recorded spare to being in use and
every other spare to its tie.

``make eco-metal ECO=DIR`` builds the base if needed and runs two stages in the
flow variant ``eco_NAME``, each rerun only when the hash of its inputs changes.
The first copies ``rtl/`` and ``tb/`` to ``build/eco/NAME``, applies the patches
there and synthesises the copy with the base's settings, so that its netlist is the
new function's. It writes ``build/eco/NAME/design.json``, which reads every RTL file
and each bench file that ``tb.patch`` changed from the copy. The second first holds
the base to the release's manifest (``make base-check``, below) and stops when it
differs. It then copies the base's final database, SDC and SPEF, times the
base, makes the change (``flow/scripts/eco_metal_apply.tcl``), takes the wiring off every net that
gains or loses a pin, routes those nets globally, takes the fill out and hands the
database to the flow's own route step. Every other net keeps its wiring, the trunk
its FIXED wiring, and the route step's hook restores the spine obstructions and
stops on any other net without wiring. The flow's fill, final report and GDS steps
follow as in the base, and the result is timed again.

The stage times the base before and the result after the change by itself
(``flow/scripts/eco_metal_timing.sh``): each corner (SS, TT, FF) in each mode
(``func``, ``shift``) in an OpenSTA session of its own, on the extracted SPEF, with
the points of ``timing.txt``. It stops on negative setup at SS or hold under +6 ps at
any corner, in either mode. Sign-off remains the judge of timing; the stage's figures
are its own check.

``make base-check`` (``scripts/base_check.py``) holds the base to the release's
manifest (``base/v2_2.manifest``). It holds the SHA-256 of every file that a base
stage reads (``rtl/`` among them), the thread count and the excluded cells that the
stage stamps hash, the versions of OpenROAD and Yosys, and the SHA-256 of the final
database, netlist and GDS (the GDS with its library and structure dates set to zero).
A stamp hashes the checkout's paths as well, so the manifest, not the stamps, is what
is compared across checkouts. ``make base-manifest`` writes it from the release run's
build, and refuses a checkout whose inputs differ from its commit. Until the file is
committed, the base check fails and the ECO stage stops before it builds anything.

The route step is the flow's own, because a detailed route inside a hand-made
session left 34,015 routing violations on this block (runs r4 and r5). The router
can still stop on a pin of an untouched net (DRT-1231, no access point) although
the base's route reached it. ``flow/scripts/eco_metal_route.sh`` then unwires that
net as well, applies the change again from the base's copy and routes again, four
times at most. The pins found are listed in the variant's ``5_1_eco_access.txt``,
and an ``access.txt`` beside the change file unwires them from the first route on.
The route sweeps the whole block in each pass, about 13 minutes a pass on 4
threads, however small the change.

``scripts/eco_wiring_compare.py`` then holds the result to the base. It fails when
any cell differs (fill included), a touched net has no wiring, a trunk net's
wiring or wire type changes, or the special wiring of VDD or VSS changes, and it
lists the untouched nets that the router rerouted. ``make
eco-wiring-compare-cases`` shows it failing on three bad copies (a trunk net with
an M5 wire, a missing VSS strap, a moved filler). The rule check, on the change's
own abstract, and the trunk-joins check follow. ``make eco-metal-checks`` runs the
scan shift and the four-state reset on the changed netlist and lists the spares in
use, because sign-off compares the function with scan held off.

``signoff/glc_eco.toml`` signs off a change with ``-D eco=NAME``. It includes the
locked limits and the design tables of the base (``signoff/glc.design.toml``),
reads the change's design description, netlist, database and GDS, and freezes the
result against the base's final database: base layers (every cell and filler in
its place), pin shapes, pin order, outline, ports and the clock tree. Sign-off
reads ``layers`` as the layers that must not change, so it names the supply
grid's V7, M8, V8 and M9, and the change may route on M1 to M7. ``equiv`` and
``rtl`` judge the layout against the patched copy. A change that takes a spare flop
adds a clock sink and a register, so it has a configuration of its own that lists
the flop under ``except`` with its reason and adds what its crossings need. The
trial needs one, and it is written when the trial's change file is made on the
release's base.

Release 1.3 made ``DECODE_CYCLES`` hold while ``counter_enable`` is 0 (interface, Ring
node, Registers) in metal on release 1.2's base layers. It built that base from a copy
of release 1.2's RTL and edited ``rtl/`` and ``tb/`` for the change. Release 2.0 takes
the change into new base layers built from ``rtl/``. The copy, the change's folder and
release 1.2's manifest remain at release 1.3's commit, from which ``make signoff``
rebuilds release 1.3.

Timing budget
-------------

Core paths
~~~~~~~~~~

The core period is 943 ps at SS with 28 ps of setup uncertainty and 5% OCV. This
allows about 25 to 30 gate levels between flops. All ports are registered inside.
Inputs go to a flop or through a few gates (``tri_ready`` and ``miss_ready`` may gate
one level of logic), and outputs come from flops (``req_ready``, ``fill_ready``,
``tri_valid`` and ``miss_valid`` may be a flop ANDed with the reset synchroniser
output). SRAM read data feeds only the logic that the hit table allows.

The tightest path runs from macro to macro, from the index table's read data to the
vertex banks' address pins.

=========================================  ========
item                                       ps
=========================================  ========
period                                     943
setup uncertainty                          -28
fakeram clock to output                    -218
fakeram setup                              -50
left for the corner select and the wire    647
=========================================  ========

The derates take about 52 ps of the remainder: the 10% cell derate on the typical-only
fakeram views adds about 22 ps to the clock to output, 5% on the logic and wire of
the path about 14 ps, and the clock OCV between two macros on different spines about
18 ps after the shared path is credited. The fakeram views are typical only, so
figures that rest on these paths are estimates.

Ports
~~~~~

External delays count from the mean clock arrival at the port registers. What is
left inside is the period less the setup uncertainty and the external delay. It
covers the wire and logic up to the register's setup for an input, and the clock to
output and the wire for an output. The minimum external delay is 0. Each port is driven by a
``BUFx4_ASAP7_75t_R`` and loaded with 4 fF.

===============================================  =========  ==========  ===============
ports                                            direction  external    left inside
===============================================  =========  ==========  ===============
``req_*`` but ``req_ready``, ``tri_ready``       in         380 ps      535 ps
``tri_*`` but ``tri_ready``, ``req_ready``       out        470 ps      445 ps
``fill_*`` but ``fill_ready``, ``miss_ready``    in         520 ps      395 ps
``miss_*`` but ``miss_ready``, ``fill_ready``    out        420 ps      495 ps
``ring_*`` inputs, ``ring_rst_n``                in         2.0 ns      2.97 ns
``ring_out_*``                                   out        2.0 ns      2.97 ns
``scan_in``, ``scan_en``, ``test_mode`` (shift)  in         4.0 ns      5.97 ns
``scan_out`` (shift)                             out        4.0 ns      5.97 ns
===============================================  =========  ==========  ===============

The traversal and intersection units are next to the block, and L1 sits across the
core, so the L1 inputs arrive later and the L1 outputs must leave earlier.

Skew and hold
~~~~~~~~~~~~~

The skew limit of 80 ps covers all sinks in the core domain, macros included. Each
macro is clocked between 0 and 30 ps ahead of the mean arrival at the registers
that feed it, and with its lead it lies inside the range of the registers, so the
limit is met when the register tree spans no more than 80 ps. The register leaves
span about 60 ps at placement (trial p6h), which leaves about 20 ps for the
difference between placement estimates and the routed, extracted tree. A register
tree share of 45 ps, as planned for the balanced tree, is not met by the structure
of the tree without delay cells.

Each fakeram input needs 50 ps of hold at all corners, with 8 ps of hold
uncertainty on top. The macro lead is set at SS, and at FF it is about 0.6 times as
large, less the OCV on the clock paths that the macro and its earliest feeding
register do not share. A macro can therefore be clocked a few picoseconds after its
earliest feeder at FF, and a register that feeds a macro input directly needs more
than one ``HB`` delay cell (about 40 ps at FF) on that input. The repair after
global routing merges every chain into one delay cell where that meets hold, and the
skew script reports every input that is left with more than one.

Sizing parameter
----------------

``LANES`` sets the number of vertex decode lanes, from 1 to 3. Each lane holds three
FP32 rebuild datapaths, and the lanes are most of the decoder's area.

=======  ==========  =================  ===============  =======================
LANES    window      ``decode_cycles``  decoder service  worst hit near a decode
=======  ==========  =================  ===============  =======================
1        16 cycles   16                 18 + P cycles    22 + P cycles
2        8 cycles    8                  10 + P cycles    14 + P cycles
3        8 cycles    8                  10 + P cycles    14 + P cycles
=======  ==========  =================  ===============  =======================

With three lanes the banks still take two writes a cycle and the index loop holds the
window at 8 cycles. The value is set after the first synthesis, from the area it gives
against the outline.

Value in use
~~~~~~~~~~~~

LANES is 2. The first full synthesis with two lanes gave 43,281 cells, of which 13
are macros and 96 clock gates, and placement brought it to 50,818 instances with
taps, buffers and the scan swap. One lane is about 6,300 cells, so one lane would
place near 44,000 instances and three near 57,000. Two lanes come nearest to the
50,000 instances that the block is planned at, and a third lane adds no throughput
because the banks take two writes a cycle.

Protocol decisions
------------------

The request, miss, fill and flush protocol and the lookup pipeline are model-checked
at the smallest size at which requests collide, as the protocol models chapter
describes. The models settle these decisions, each of which the RTL follows.

* A slot is allocated at the first lookup that misses the decoded tags and stays
  decoding until the decode is done, also while the block's fill is pending. A later
  request that finds the slot while the fill is pending waits, and counts in neither
  hit counter.
* At most one miss is outstanding per block address, including while a request
  waits for a free miss register.
* The encoded victim rule and the slot victim rule above are the only replacement
  rules, and a way or slot that anything in flight names is not reused.
* A flush clears the valid bits only after the pending buffer is empty and no fill
  is outstanding.
