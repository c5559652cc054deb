.. ==============================================================================
.. r29_compact_trials.rst    Compact derivative: placed and routed trials in the slot
.. ==============================================================================

===================================================================
Run r29: rev B's netlist and the latch version in the 2,100 um slot
===================================================================

The compact derivative must fit a slot of 2,100.0 x 1,044.48 um, whose core
leaves 713.76 um for the four bands against rev B's 896.1 um (specification,
section 13.2). Both trials below use the derivative's floorplan of section
13.3 (bands of 30.36, 507.84, 145.36 and 30.20 um with their halos, the SRAM
columns at 40.48, 1,003.62 and 1,604.28 um) and its whole flow up to global
routing. Neither was routed in detail. ``make compact-trial1`` and ``make
compact-trial2`` print the figures below and draw the congestion pictures
with ``scripts/congestion_map.py``; ``make compact-trial-reference`` draws
rev B's routed base (run r27) in the same way.

1. Trial 1: rev B's netlist with metal revision 1's change
==========================================================

The netlist is rev B's with metal revision 1's patch and nothing else:
9,697 scan flops, 7,608 of them configuration bits. At the bands' widths of
the slot every band went over its limit of 60% on its rows, and global
routing stopped on congestion (GRT-0116), with the router's summary::

   Total           654646        516098           78.84%            20 / 10 / 35670
   [INFO GRT-9011] Tightest area (414.0, 455.4) (441.6, 483.0) um: 300% of what
   detailed routing can fill; 27.0% of the die is above 100%.

The placer at the flow's density of 0.62 filled every band to about 65% and
pushed 14,117 um2 into the west band and 15,038 um2 into the east band, whose
rows hold 20 um beside the halos. The channels took 18,962 um2, 70% more than
rev B's. The overflow sits in every column channel and its mouths, and
above all in the sequencer band (9,115), whose 145 um had to carry the rule
table, the counters and the register block's wiring to the AHB pins.

.. image:: r29_trial1_congestion.png

The derivative's own floorplan check (specification, section 13.8) fails
this placement on the band limits, the chain lengths (2,425 flops against
514 to 530) and the utilization (50.5% against at most 46%), which is the
bad input that check was to be seen failing on.

2. Cause and change
===================

Cell area, not wiring, sets the band widths: rev B's comparator band routes
at 59.5% of its rows, and at the slot's widths the same cells give 65%. The
configuration words hold 7,608 bits as scan flops of 26.28 um2 (5,496 in the
comparator band, 2,112 in the sequencer band). As latches of 15.01 um2 on
each word's gated clock, off the chains (``eco/compact_rtl.patch``,
specification section 13.4), they save 11.27 um2 a bit. Synthesis of the
latch version gave 7,608 ``dlxtp_1`` and 1,539 more ``inv_1`` than rev B,
and the placed cell area fell from 458,179 to 367,660 um2 (90,519 um2, 19.8%).

3. Trial 2: the latch version
=============================

The latch version placed within every band limit, and global routing
completed::

   Total           659415        350822           53.20%             9 /  8 / 6756
   [INFO GRT-9011] Tightest area (1600.8, 455.4) (1628.4, 483.0) um: 141% of what
   detailed routing can fill; 4.5% of the die is above 100%.

.. image:: r29_trial2_congestion.png

The remaining overflow lies where rev B's did: in the sequencer band beside
column C's centre channel, and along column B's centre channel, which the
loop's wires from the comparator band to the sequencer cross. The comparator
band carries less than half of rev B's overflow.

.. image:: r29_revb_congestion.png

4. Figures
==========

The trials' figures against rev B's routed base are listed below. Densities
are the floorplan check's, on each band's rows, on the placed layout.
Overflow is the router's congestion count summed by band over the gcells of
its first global route (``congestion.rpt``). Setup slack at placement is read
from the flow's placed database with estimated wires at ss, at flop, macro and
port endpoints; a latch's data pin borrows and reads 0.

================================ ============== ============== ==============
Figure                           Rev B (r27)    Trial 1        Trial 2
================================ ============== ============== ==============
netlist                          rev B          rev B with     latch version
                                                metal rev. 1
die (um)                         2,282.06 wide  2,100.0 wide   2,100.0 wide
placed cell area (um2)           458,574        458,179        367,660
utilization, placed              41.9%          50.5%          40.5%
comparator band, rows            59.5%          65.3%          57.5%
sequencer band, rows             46.6%          64.3%          53.6%
west, east band, rows            9.3%, 5.8%     65.5%, 71.2%   2.8%, 3.1%
cells in the channels (um2)      11,146         18,962         9,189
global route                     completed      stopped        completed
overflow, total                  12,086         35,670         6,756
overflow, comparator band        1,116          1,113          537
overflow, sequencer band         4,700          9,115          4,003
overflow, channels               5,821          18,805         2,043
die over capacity                7.9%           27.0%          4.5%
tightest area                    136%           300%           141%
setup at placement (est.)        +2.092 ns      +2.753 ns      +0.858 ns
================================ ============== ============== ==============

Trial 2's setup at placement is the register file's read of a configuration
word, whose path now starts at a latch that borrows from the write data; the
routed layout's figure is in run r30. The figures above are those of the
release flow, whose tree uses leaf clusters of at most 24 sinks (run r30);
the first pass of trial 2, with the tree builder's own clusters (commit
``7fb9f98``), gave 6,889 of overflow and 4.6% of the die over capacity, and
trial 1's first pass 34,259 and 24.2%.

5. Outcome
==========

The slot is met at the first attempt with the latch version, and the
derivative's layout of run r30 is built in it. No further cell area was
needed, so the other sources that the specification names (repair margins on
shorter wires, cell sizes, tree cells, the register file's read multiplexer)
were not tried.

6. Not checked, and weaknesses
==============================

* Neither trial was routed in detail; trial 1 did not finish global routing.
* The setup figure at placement comes from an own timing session on the
  placed database, not from sign-off.
* The overflow by band counts gcells by their centres; a gcell over an SRAM
  counts with the channels, and one above the core's top row with neither
  (the margin line of the script, 3,720 in trial 1).
* The congestion pictures show the first global route's report, before the
  repairs that follow it in the flow.
