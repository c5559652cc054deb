.. ==============================================================================
.. r01_synthesis.rst    First full-size synthesis and the comparator count
.. ==============================================================================

=======================================
Run r01: first synthesis at full size
=======================================

1. Run
======

The full rev A RTL (16 masked comparators, 12 range comparators, six SRAMs) was
synthesized at the slow corner (ss, 1.60 V, 100 C) against the func
constraints at 13.333 ns, from commit ``cdf5bd3``.

2. Result
=========

The netlist holds 27,338 cells and 9,139 registers, of which 238 are clock
gates. The cell area is 326,578 um2 without the SRAMs (1,219,639 um2), and
flip-flops take 194,438 um2 of it.

3. Comparator count
===================

NUM_MASK_CMP is at the top of its range, 16, and the count is still 23% below
the 35,500 cells of the plan. A smaller count would move further from the
estimate, so the parameter stays at 16 and the function is neither cut nor
padded. The main cause is that every configuration word is written through
its own clock gate, so the 8,000 or so configuration flops need no enable
multiplexer. The plan's per-unit estimates (13,000 cells for the masked
comparators) included those multiplexers. The cells per unit were as follows.

==================== ======= =========
Unit                 Cells   Registers
==================== ======= =========
trig_cmp_bank        16,721  4,989
trig_hdr_extract     3,018   763
trig_sequencer       7,109   2,471
trig_stream_delay    552     552
others (est.)        900     --
==================== ======= =========

The outline is derived from the measured area (section 7 of the specification),
so the lower count gives a smaller core than the plan's estimate.

4. Follow-up
============

A trial synthesis of the range comparators as written at first built each
32-bit magnitude compare as a ripple chain and missed the cycle by up to
2.1 ns. They were rewritten as five-level compare trees before this run.
