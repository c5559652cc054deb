.. ==============================================================================
.. r30_compact_signoff.rst    Compact derivative routed and signed off
.. ==============================================================================

=======================================================
Run r30: the compact derivative routed and signed off
=======================================================

The latch version of run r29 was taken through the whole flow in the
2,100.0 x 1,044.48 um slot: synthesis, the floorplan of specification
section 13, placement, four scan chains, 33 spare clusters, the clock tree of
buffers with the port clock inverters one level above their leaf buffers,
routing, the routed timing ECO, GDS and the hand-off views (``make
compact``). Two faults were found on the way, one in the own clock check and
one in sign-off's DRC, and both were fixed in the flow before the recorded
sign-off. The layout is commit ``2aa4b97``'s, rebuilt unchanged since.

.. image:: ../doc/layout_compact.png
   :width: 600

1. Port clock window of SRAM 0
==============================

The first layout (commit ``7fb9f98``) passed sign-off but for the latches,
which its structure check had not yet been told of, and missed one of the 24
windows of the own clock check at ss::

   FAIL sram [0]/clk0 slow read   read starts -1.006 ns after the earliest
                                  capture register's edge, limits -1.0 and 0.3

All port 0 windows had moved early against rev B's (-0.71 to -1.006 ns
against -0.49 to -0.92 ns). The tree step's log gave the cause: with the
derivative's denser sinks the tree builder made 704 leaf buffers against rev
B's 1,073, a path depth of 12 to 16 against 11 to 14, and a latency of 4.20
to 4.33 ns against 3.63 to 3.77 ns at ss. Of the 165 named core_clk leaf nets
of the routed layout, 50 held 24 to 39 sinks (rev B: 13 of 203, none over
31). Each port clock inverter hangs on the net above its leaf buffer and so
skips that buffer's delay, and a heavy leaf makes that gain large.

The tree builder takes a largest cluster size (``-sink_clustering_size``),
which the flow now passes for the derivative alone (``CTS_SINK_CLUSTER``,
``flow/config.mk``; ``tools/trig.mk``). Each setting was rebuilt from the
same placement and routed through the ECO. The port windows of the free
tree are the clock check's on sign-off's parasitics; those of the three
capped trees were read with the clock check on the ECO's own extraction, and
the rest from sign-off.

================== ======= ===== ============ ================ ======== ==========
Largest cluster    Leaves  Depth Latency at   Port windows at  Port     Clock slew
                                 ss (tree     ss (ns)          register at tt
                                 step, ns)                     skew
================== ======= ===== ============ ================ ======== ==========
free (up to 64)    704     12-16 4.20-4.33    -1.006 to -0.363 298 ps   141.5 ps
10                 1,538   8-11  2.90-3.11    -0.850 to -0.307 321 ps   120.6 ps
16                 980     11-13 3.07-3.19    -0.510 to +0.059 253 ps   142.9 ps
24 (taken)         833     8-12  3.03-3.15    -0.671 to -0.231 217 ps   138.6 ps
================== ======= ===== ============ ================ ======== ==========

At 10 sinks the tree builder's own skew rose to 211 ps against its 150 ps
target, and the port registers spread to 321 ps, over the 300 ps that the
port budgets assume (plan, section 9). At 16 one port clock fell 0.059 ns
after its capture registers, nearer the late limit of 0.3 ns. At 24 the
windows stayed clear of both limits and the port registers within 217 ps, so
24 was taken. On sign-off's parasitics its port clocks fall 0.259 to 0.725
ns before their capture registers at ss and 0.084 to 0.202 ns before them at
ff. Rev A and rev B keep their trees.

2. A hole in met4
=================

The layout with clusters of 10 failed sign-off's DRC once::

   fail rule/m4.7: 1 of 'm4.7 : min. m4 holes area : 0.2um²' at (774.44, 493.92)

One net (``net24332``) closed a hole of 0.315 x 0.390 um in its own met4,
between two of its wires, a jog and a via pad. The router does not check the
deck's minimum hole areas. The routed ECO now ends with
``flow/hole_fill.tcl``, which finds holes that a single net's shapes close on
all four sides, below the layer's minimum area (m1.7 to m5.7: 0.14, 0.14,
0.2, 0.2 and 0.14 um2), and fills each with a patch of the net. On that
layout it found exactly the hole of the DRC report (FLW 991); gaps narrower
than the layer's spacing are left, and the nine such gaps of 0.06 um that a
first version also took on met2 were not holes in the deck's view. The
taken layout has no hole (0 filled), and rev A, rev B and both metal
revision 1 layouts rebuild to their released final DEFs with the stage in
place. The layout with the patch was not run through DRC again, since it
was replaced by the tree of 24.

3. Sign-off
===========

``signoff run signoff/trig_compact.toml --record`` gave::

   SIGNOFF PASS trig_compact: 30 passed; not applicable: rebuilt, levels, faults, record

with the frozen pin order against rev B's final DEF (``pin_order``: 0
changes), equivalence of the final netlist to the synthesized one (9,965
registers), DRC and LVS clean, and the die
area goal met (2,193,408 um2 against 2,193,500). The figures against rev B's
run r27 are listed below. Setup is given at edge-triggered endpoints; every
latch borrows from its write data, so sign-off's setup figure, which counts
the latches, reads 0.

================================== ========================= ========================= ===============================
Figure                             Rev B (run r27)           Derivative (run r30)      Cause where the margin falls
================================== ========================= ========================= ===============================
setup, ss, func                    +0.625 ns                 +0.557 ns                 see below
latch data pins, ss                --                        7,608 borrow (slack 0)    latches on the write data
hold, ff, func / shift             +0.085 / +0.085 ns        +0.135 / +0.135 ns        --
setup, ss, shift                   +3.80 ns                  +4.54 ns                  --
port budgets                       met                       met                       --
port register skew, ss             152 ps                    217 ps                    see below
clock slew, tt                     117.8 ps                  138.6 ps                  see below
static drop, VDD / VSS             0.24% / 0.21%             0.24% / 0.23%             --
latency                            14 for every word         14 for every word         --
throughput                         1.000 word/cycle,         1.000 word/cycle,         --
                                   3.000 cycles/decision     3.000 cycles/decision
die area                           2,383,566 um2             2,193,408 um2             --
utilization, placed / routed       41.9% / 44.8%             40.5% / 43.1%             --
comparator band, placed / routed   59.5% / 62.6%             57.5% / 60.4%             --
sequencer band, placed / routed    46.6% / 51.3%             53.6% / 59.0%             narrower band (145.36 um)
west, east band, routed            11.1%, 7.0%               3.6%, 4.7%                --
cells in the channels, routed      13,407 um2                10,508 um2                --
cells (sign-off's count)           29,767                    31,377                    latches and their inverters
synthesized cells                  29,889                    31,499                    the same
cell area (sign-off)               473,194 um2               377,432 um2               --
power, workload, tt                50.1 mW                   49.2 mW                   --
scan flops, chains                 9,697, 4 x 2,422-2,425    2,089, 4 x 520-523        configuration off the chains
================================== ========================= ========================= ===============================

Setup fell by 0.068 ns. Rev B's worst edge-triggered path was the register
file's read of a configuration word (``cfg_addr[4]`` to ``rdata[28]``); the
derivative's is the enable of SRAM 0's port 0 clock flop (+0.557 ns), and
its read of a configuration word comes next (+0.574 ns at ``rdata[25]``).
The cause was not traced further than the endpoint here. Run r31 traced it:
the path starts in the combiner (``port0_read_wait[0]``), not in the
register block as this record first said.

The port registers spread more because the west and east bands hold 20 um of
rows beside their pins, and their registers sit on light leaves that the
clock reaches early (``tx_decision[3]`` 0.217 ns before the mean). Clock slew
rose at the latches' gate pins: each word's gate drives its 32 latches in
the denser bands, and the worst pin is a rule word's latch (138.6 ps against
150 ps).

4. Own checks
=============

``make compact-checks`` ran every own check of rev B on the derivative, with
the derivative's own targets in the floorplan check, and all passed:

* clock check, one corner a session on sign-off's parasitics: 24 of 24 port
  clock windows at ss and at ff (``CLOCK CHECK PASS`` twice);
* placed-design check against the derivative's table (``PLACED CHECK PASS``);
* floorplan, spare and scan check: halos of 10 um, bands within 60% of their
  rows placed, 20.36 and 20.20 um of west and east rows, chains of 520 to 523
  flops, 33 spare clusters with every register within 250 um of a spare flop,
  and eight ties wired for metal revision 1 (``FLOORPLAN CHECK PASS``);
* equivalence of the placed netlist to the derivative's RTL: ``Verdict:
  EQUIVALENT``;
* scan shift through the four chains: ``scan shift: PASS, 783 cycles`` on the
  final netlist;
* the four-state run: no unknown control output in 789 core cycles after
  reset;
* the SRAM model's unit check: 12 of 12 cases;
* the pin check against rev B's final DEF (``PASS check_pins``), and the same
  check failing on a copy with ``tx_data[5]`` moved 2.72 um in y
  (``PASS compact_pin_moved``);
* the latches' unit bench (``make compact-cfg-word``): a write reads back,
  and data changed 1 ns after the write edge fail ``write_data_held``.

The derivative's floorplan check was seen to fail on trial 1's placement of
run r29 (bands, chain lengths, utilization). The clock check failed on the
first layout, as section 1 gives.

5. Function
===========

The locked testbench passed on the derivative's RTL with its model (REVISION
0x010C_100C, FIRST present): the 12 runs of rev B's metal revision 1, 100%
of lines and 98.9% of branches, and 28 of 30 mutants (19 of 20 control). The
survivors are those of rev B: a register-file completion term, a bridge idle
term, and ``core_clk`` inverted at a configuration word's clock gate. With a
latch the last one opens the word in the low phase of the write cycle, while
the bridge still holds the data, so the word reads back the value written
and the locked bench cannot see it; it stands in ``signoff/pending``
(``compact-latch-word-mutant``). The register test against the derivative's
model failed on rev B's RTL with metal revision 1, as it must (``BENCH FAIL
... REVISION reads 0x010c100b``), which covers finding C4 of the review. The
configuration bits are tested by the register test's writes and read-backs,
not by scan.

6. Changes
==========

* ``eco/compact_rtl.patch``: configuration words in latches with the
  assertion ``write_data_held``, REVISION [7:0] 0x0C in RTL and model.
* ``flow/compact_floorplan.tcl``, ``flow/config.mk`` (REVISION c),
  ``flow/pdn.tcl`` (``STRAP_OFFSET`` 6.90 um), ``flow/check_floorplan.tcl``
  (the derivative's targets), ``flow/hole_fill.tcl``, ``eco/compact.mk``,
  ``signoff/trig_compact.toml``, ``scripts/check_pins.py``,
  ``tests/trig_cfg_word_tb.sv``.
* Rev A, rev B and both metal revision 1 layouts rebuild byte-identical
  (``fe7cc3a7...``, ``a79a36ac...``, ``bb8b1928...``, ``7bc38b3a...``).

7. Not checked, and weaknesses
==============================

* The slow-corner read of SRAM port 1 stays open for the derivative as for
  the other levels (``compact-sram-read-estimate``).
* The capped trees of section 1 were compared on the ECO's own extraction;
  only the taken tree's windows were read on sign-off's parasitics.
* Setup of the derivative rests on latches that borrow; sign-off reads 0 at
  every latch data pin and times what follows through them.
* The hole fill was seen to find the one hole of a DRC report, not to clear
  that report, since that layout was dropped.
* The cluster size was chosen among four builds from one placement; it is a
  setting of the tree builder, not a property of the design.
