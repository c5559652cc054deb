.. ==============================================================================
.. r31_compact_review.rst    Compact derivative: open review items closed
.. ==============================================================================

=====================================================================
Run r31: the compact derivative's review items (release 1.5.1)
=====================================================================

The layout of run r30 is unchanged (final DEF SHA-256 ``4a4c9323...``).
This run adds a bench of the configuration latches' open phase, reports the
latches' timing beside the edge-triggered figure, rebuilds the layout with
leaf clusters of 10 to see the hole fill clear its met4 hole, and traces the
derivative's worst edge-triggered path against rev B.

1. The latches' open phase
==========================

Mutant 14 of sign-off's draw inverts core_clk at the clock gate of one
configuration word (``g_mask[14].u_mask_cmp.g_word[0]``). The gate then
opens the word's latches in the low phase of the write cycle, where the
bridge still holds the data, so every read-back is right and the locked
bench cannot see it. ``tests/trig_cfg_phase_tb.sv`` is a bench of its own
(the locked bench files are unchanged) that writes every one of the 256
configuration words through the AHB ports, twice, reads each back and checks
at every gate, from the specification's section 13.4:

* the gated clock rises and falls only while core_clk is high, and is low in
  every low phase,
* each write opens exactly one gate, in the cycle after its own write edge,
  and a read or a refused write opens none,
* a latch output changes only while its gated clock is high (where the
  wrappers are not flattened).

In sign-off's mutant builds the design is flattened and only the gate cells
keep their names, so the phase check is bound to the gate cell and judges
its output against the bench's own core_clk. The bench runs as an extra
bench of ``trig_compact`` and in ``make compact-cfg-phase``, which also
plants the mutant's fault in a copy of the sources and must fail there.

================================== =============================================
Case                               Result
================================== =============================================
correct design, simulator          pass, 776 transfers, 512 gate pulses
core_clk inverted at MASK_CMP 14   fails: gated clock rose while core_clk was
word 0's gate (planted)            low, at that gate alone
latch open in the low phase        fails: latch output changed while its gated
(one-off edit, not kept)           clock was 0
mutant 14 in sign-off's draw       caught by ``trig_cfg_phase_tb.seed=1`` at
                                   10.79 us
================================== =============================================

With the bench, sign-off's mutant figures on ``trig_compact`` are 29 of 30
and 19 of 20 (run r30: 28 of 30 and 19 of 20); mutants 10 and 91 survive as
before. ``compact-latch-word-mutant`` leaves ``signoff/pending``. Sign-off
counts an extra bench only outside a release, so the release's mutant figure
rests on the locked bench alone (28 of 30) and mutant 14 survives there.

2. Latch timing
===============

``make timing-latches`` times the routed layout on sign-off's parasitics,
one corner a session, with the Liberty files, constraints and read derate
that sign-off loads. Every one of the 7,608 latches borrows. Its margin is
the time it may still borrow before the closing edge.

===================================== ================= =================
Figure                                ss 1.60 V 100 C   ff 1.95 V -40 C
===================================== ================= =================
latches borrowing                     7,608 of 7,608    7,608 of 7,608
time borrowed                         1.448 to 3.897 ns 0.741 to 1.581 ns
least margin to the closing edge      +1.850 ns         +4.886 ns
worst hold at the closing edge        +7.317 ns         +6.795 ns
edge-triggered setup (sign-off)       +0.557 ns         --
edge-triggered hold (sign-off)        --                +0.135 ns
===================================== ================= =================

The least margin is at ``g_mask[0].u_mask_cmp.g_word[7].u_word.q[9]``: bit 9
of the register file's write data (``cfg_wdata[9]``, an sdfxtp_4 that drives
246 fF at 1.08 ns of slew, then a buf_8 and a buf_16 to 50 loads) arrives
6.69 ns after the edge and borrows 3.838 of the 5.688 ns it may. Hold at the
closing edge is large, since the write data change only at the next rising
edge.

3. The hole fill with leaf clusters of 10
=========================================

The layout with clusters of 10 of run r30 failed sign-off's DRC on one met4
hole, before ``flow/hole_fill.tcl`` existed. It was rebuilt in a clean clone
of b8913e2 with ``make compact CTS_SINK_CLUSTER=10`` and run through
``signoff run signoff/trig_compact.toml --only drc --out
build/signoff/cl10_drc``. The tree step and all later stages were removed
first, since the cluster size on the command line is part of no stage's
inputs and a copied build would have kept the tree of 24. ::

   [INFO FLW-0991] net24332: hole of 0.123 um2 (0.315 x 0.390 um) on met4 at (774.280, 493.720) filled
   [INFO FLW-0992] 1 holes below the layers' minimum area filled
   PASS  drc          3 of 3 items passed, 476 s

The same net's hole as in run r30 was found and filled, the DRC report's
marker at (774.44, 493.92) lies inside the patch, and the deck gave no
marker at all, so m4.7 is gone. That layout (final DEF ``a2615835...``) was
checked for DRC only. Its ECO ended with a clock slew of 186.6 ps at tt, over
sign-off's 150 ps and over the 120.6 ps that run r30 listed for the same
cluster size; the difference was not traced.

4. The setup loss against rev B
===============================

The derivative's worst edge-triggered path runs from the combiner's
``port0_read_wait[0]`` to SRAM 0's port 0 clock flop, not from the register
block as run r30 said. ``make timing-trace`` traces it in both layouts at ss.

====================== ================================ ================================
Stage                  Derivative                       Rev B
====================== ================================ ================================
launch flop            sdfxtp_1, 0.690 ns, at           sdfxtp_1, 0.657 ns, at
                       (1,504, 913) um                  (1,585, 94) um
enable logic           nand2b_1 0.288, or4_1 1.082,     nand2b_1 0.377, o311a_4 0.652,
                       and3_1 0.475, nor2_4 0.430 ns    nor2_4 0.257 ns
repeaters to the flop  inv_16 0.301 and inv_16 0.322    buf_16 0.485 ns, 280 fF of
                       ns, 505 fF of wire               wire
cells / wires          3.587 / 0.182 ns                 2.428 / 0.091 ns
launch / capture clock 3.614 / 8.535 ns                 4.251 / 9.162 ns
slack                  +0.557 ns                        +1.815 ns
====================== ================================ ================================

The same path lost 1.257 ns: 1.159 ns in cells, 0.091 ns in wire and 0.033 ns
of pessimism removal, while the clock arrivals moved together and gave back
0.009 ns. Synthesis mapped the enable to an or4_1 and an and3_1 where rev B
has one o311a_4, and placement put the launch flop and its logic about 820 um
further north, 2,300 um from the flop at the west edge, so the wire needs two
repeaters. The 0.068 ns between the two layouts' worst slacks compares two
different paths: rev B's worst path (``cfg_addr[4]`` to ``rdata[28]``,
+0.625 ns) has +1.606 ns in the derivative, and the derivative's worst has
+1.815 ns in rev B. No layout change was made.

5. Sign-off
===========

``signoff run signoff/trig_compact.toml --record`` on the unchanged layout,
with the new bench, gave SIGNOFF PASS (30 passed; rebuilt, levels, faults and
record not applicable), and ``--release`` on it gave SIGNOFF PASS with the
release bars (31 passed, nothing left not run). Every figure equals run r30's
but the mutants. Excerpts::

   PASS  mutants      2 of 2 items passed, 877 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
   PASS  bench        16 of 16 items passed, 110 s
           note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
   SIGNOFF PASS trig_compact: 30 passed; not applicable: rebuilt, levels, faults, record

================================== ========================= =========================
Figure                             --record                  --release
================================== ========================= =========================
mutants, all / control             29 of 30 / 19 of 20       28 of 30 / 19 of 20
coverage, lines / branches         100% / 98.9%              100% / 98.9%
setup, ss (sign-off, latches)      0 ns (edge-triggered      0 ns
                                   +0.557 ns, section 2)
hold, ff                           +0.135 ns                 +0.135 ns
port register skew, ss             217 ps                    217 ps
clock slew, tt                     138.6 ps                  138.6 ps
power, workload, tt                49.2 mW                   49.2 mW
================================== ========================= =========================

The bench runs took 41 and 44 s, over sign-off's 40 s note, while SPICE jobs
and the timing reports shared the machine; run r30's took 35.9 s. The
project's own checks on this layout are those of ``make signoff`` in the
release build (README, section 1).

6. Not checked
==============

* The phase bench runs one seed and one hclk phase, does not exercise scan
  shift, and learns the map from addresses to gates from the writes rather
  than from the register map.
* The layout with clusters of 10 was checked for DRC only.
* The latches' timing was taken in func mode only.
