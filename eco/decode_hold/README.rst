Release 1.3: DECODE_CYCLES held by counter_enable
=================================================

This is the block's first released metal-only change. It changes the product's
function (interface, Ring node, Registers): ``counter_enable`` at 0 now holds
``DECODE_CYCLES`` as it holds the four counters, so software that clears the enable reads
five measurement registers that no longer move. A decode window counts when the enable
is 1 in the cycle in which the window's span reaches the ring node, the cycle after its
last vertex-store write; the interface states which windows count at the edges of the
enables' bound. The base layers stay release 1.2's, since the GPU's 96 copies of the
block share them.

Files
-----

==============  ============================================================================
file            contents
==============  ============================================================================
``rtl.patch``   ``base/rtl`` (release 1.2's RTL) to ``rtl/``, written by ``make product-patch``:
                the ring node's new input ``decode_done`` (the decoder's ``done_valid``) and
                the update term ``counter_enable && decode_done && decode_span > count``
``change.eco``  the change on release 1.2's final database, written by ``map.py``
``map.py``      writes the change file from the base and the synthesised new RTL
``timing.txt``  the points whose worst paths the ECO stage reports before and after
==============  ============================================================================

The RTL change
--------------

``glc_ring_node`` keeps ``DECODE_CYCLES`` as bits 4:0 of its packed counter register. Up
to release 1.2 the register took ``decode_span`` whenever it was larger. The decoder
holds ``decode_span`` from the end of one window to the end of the next, so gating the
comparison with the enable alone would let a window that ended while the enable was 0
count once the enable returned. The new term therefore also asks for ``decode_done``,
the decoder's one-cycle ``done_valid`` that comes with each new span. With the enable at
1 the register moves exactly as before, since the span only changes in the cycles in
which ``decode_done`` is high.

Tests: the top-level bench's ``decode_hold`` test (run in the ``decode_edge`` run, so
that the bench keeps its 12 runs) clears the enable after a core reset, decodes a block
and reads 0, sets the enable and reads 0 again (no window since), decodes another block
and reads 8. On release 1.2's RTL the run fails with ``DECODE_CYCLES moved from 0 to 8
on a decode with counter_enable low``; on ``rtl/`` it passes. ``make term-mutants``
builds six mutants of the new term (the enable or ``decode_done`` dropped, inverted or
ORed in) and each fails the test; ``make term-mutants-cases`` shows the check failing on
a list whose mutant (the two terms swapped) changes nothing. The reference model and the
ring node's unit bench follow the new rule.

The register's cone in the base
-------------------------------

Read on release 1.2's final database (run r16) at SS in ``func`` with OpenSTA on the
extracted SPEF. The five flops ``ring_node.counts[4:0]`` are ``SDFHx1`` scan flops.

* Bits 0 to 3: ``D = OA211(span_i | keep, count_i | !keep, !reset)``, where ``keep``
  (net ``_35112_``, the output of ``_66498_``, the last ``MAJx2`` of a four-stage
  compare chain from ``decoder.decode_span[4:0]`` and the count) is
  ``decode_span <= count``. It has 8 loads, two gates per bit. The worst path through
  it, ``decoder.decode_span[0]`` to ``ring_node.counts[1]``, has **+501.8 ps**.
* Bit 4: ``D = AOI21(!count_4, !span_4, reset)``, that is ``count_4 | span_4`` out of
  reset; synthesis needs no compare for the top bit of a maximum. The worst path into
  it, from the reset register through its buffer tree, has +262.4 ps.
* Each D pin's worst path comes from ``reset_units[0]`` through three ``BUFx3``
  (+325.8 to +327.6 ps for bits 0 to 3).
* ``counter_enable`` is ``ring_node.core_sync.data_out[1]`` (+699.8 ps to its loads),
  ``decode_done`` the register ``decoder.done_valid``.

The timing point
----------------

The new term goes in after the compare, at ``keep`` and at bit 4's ``span_4`` input,
where the cone has 260 to 500 ps of setup slack at SS, far above the about 150 ps that
three or four x1 spares take (specification, Spare cells). Putting it at the inputs of
the compare (``decode_span``) would take five gates on the chain's start, and at the D
pins five AO22 multiplexers, one per module. With ``u = counter_enable & decode_done``
(a ``NOR2`` of the two registers' ``QN``):

* ``keep' = keep | !u``: an ``AO22`` as an OR2 with an inverter, on all 8 loads of
  ``keep``;
* bit 4's ``!span_4`` input becomes ``!(span_4 & u)``: an inverter and a ``NAND2``.

Five cells of one module: ``spare_53_nor2``, ``_inv0``, ``_inv1``, ``_ao22`` and
``_nand2``. Module 53 is one of the four placed among the ring node's registers; it is
the free module nearest the five flops and the loads of ``keep``. No flop is taken, so
no chain changes and the clock tree keeps every sink. The new paths start at two
registers of the core clock and add two to four gates; the stage and sign-off time
their hold at every corner.

How ``map.py`` makes the file
-----------------------------

It loads the synthesised new RTL (``1_2_yosys.v`` of the variant ``eco_decode_hold``,
linked with the kit's Liberty) and the base's final database, and evaluates the D
function of each of the five flops by exhaustive truth tables (8,192 patterns) over the
13 registers of the cone: ``decode_span[4:0]``, the count's bits 4:0, ``reset_units[0]``,
the ``counter_enable`` synchroniser and ``decoder.done_valid``. It finds ``keep`` as the
one net of the cone of bits 0 to 3 whose function is ``decode_span <= count``, checks
that all its loads lie in that cone, takes the free module nearest the register (spares
in ``eco/spares_used.txt`` for other changes left out), lays the change over the base
and compares: all five D functions must equal the new netlist's, and the base's must
differ (3,840 pattern bits do). It stops on any mismatch. The change file names the base
by the SHA-256 of its ``6_final.odb`` and every moved pin of a base cell by the net it
leaves, both of which the ECO stage checks. Run it with::

    openroad -no_init -no_splash -python -exit eco/decode_hold/map.py \
      --db build/flow/results/asap7/glc/base/6_final.odb \
      --netlist build/flow/results/asap7/glc/eco_decode_hold/1_2_yosys.v --out eco/decode_hold/change.eco

The committed file came from run r16's final database and a synthesis of ``rtl/``.
