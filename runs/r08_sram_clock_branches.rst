.. ==============================================================================
.. r08_sram_clock_branches.rst    SRAM clock branches, faults met on the way
.. ==============================================================================

=======================================
Run r08: SRAM clock branches, six steps
=======================================

1. Runs
=======

The branches of run r07 were built up over six runs of the flow from the tree
to the final views, each followed by the sign-off groups slack, electrical and
clocks and by the clock report on the sign-off parasitics. Each run took four
to five minutes. Every step below fixed the one cause that the run before it
showed.

2. Faults and fixes
===================

Long wires on shared tree nets. The first branches placed their copies and pin
buffers at the centre of the registers, so nets that they shared with the tree
gained long wires. The rule table's ``current`` registers came out 1.1 ns late
(3.92 ns against a mean of 2.80 ns at the slow corner). Each copy now stands
beside its original, three levels are copied, and the tree carries only one
more load on one net.

Antenna at a clock pin. The long wire from the read-back branch to the port 0
pin of g5 broke the via4 rule of the pin (ratio 10.67, allowed 6.00), and no
diode fitted inside the halo. Each pin now has a second buffer beside it, so
the long wire ends on a cell gate.

Nets named like their buffers. The sign-off SPEF names each new net and its
buffer alike, and the reader then took the net's nodes for the buffer's pins.

::

   [WARNING STA-1652] ss_100C_1v60.spef line 168220, pin sram_readback_pin0:72 not found.

The 52 new clock nets lost their wire delay, and the pins looked up to 0.36 ns
early (18 windows missed). The sign-off timing of that run read the nets the
same way. The nets now carry a ``_net`` suffix.

Slew after antenna repair. The repair's repeaters and diodes loaded weak
drivers after the last slew repair, and sign-off found two, then five pins
over the 1.5 ns limit (``load_slew27761/A`` at 1.711 ns, ``load_slew27731/X``
at 203.6 fF against 198.7 fF). ``route_antennas.tcl`` now repairs slew and load
after the antenna repair, with margins of 30% and 20%.

Clock slew at small leaves. Leaf copies of clkbuf_2 and clkbuf_4 left the
registers' clock slew at 160.7 ps and then 217.9 ps at the typical corner,
against the sign-off limit of 150 ps. clkbuf_2 is no longer tried, and no leaf
size may leave more than 160 ps at the slow corner.

Estimates against extraction. Placement estimates put the long port 0 paths
up to 0.2 ns too early at the slow corner (g2 port 0, 0.149 ns estimated and
0.348 ns extracted). The global routes came within 0.05 ns at the fast corner
and 0.08 ns at the slow one, so ``route_sram_clocks.tcl`` sizes the leaf copies
and pin buffers again on the global routes.

3. Figures
==========

The windows missed on the sign-off parasitics are listed below, out of 24 (12
pins at two corners).

============================================ ======= =====================
State                                        Missed  Worst
============================================ ======= =====================
tree alone (r07)                             4       -0.035 ns, g5 port 0
copies at the register centre                not run rule table +1.1 ns late
nets named like buffers                      18      invalid, see above
names fixed                                  2       0.353 ns, g4 port 0
slow reserve of 0.15 ns at the tree          1       0.353 ns, g4 port 0
leaf copy sizes tried at the tree            2       0.344 ns, g2 port 0
sizing again on global routes                3       -0.032 ns, g4 port 1
============================================ ======= =====================

4. Not met
==========

The last state misses the windows of g4 by up to 0.032 ns, with the SRAM pin
early. The levels that a pin can hang from are 0.25 ns apart at the slow corner
and the sizes do not close the gap in every case, and the estimates at the tree
still err by more than the window allows. The copies also leave the 56
registers of the branches up to 0.35 ns after the rest of the tree, which
raises the tree's skew at sign-off to 0.61 ns, although the port registers stay
within 0.12 ns of their mean.
