.. ==============================================================================
.. r05_sram_antennas.rst    First detailed route, antennas at SRAM inputs
.. ==============================================================================

===========================================
Run r05: first detailed route, SRAM inputs
===========================================

1. Run
======

The flow of run r04 with the channel density limit, from synthesis to the
final database, eight threads. Placement to the final database took under
three minutes, and the detailed route 20 s.

2. Result
=========

Global routing ended with no gcell edge short of tracks, and the detailed route
with no violation. Five nets into SRAM inputs kept an antenna violation after
the repair rounds of the detailed route.

::

   u_combiner.g_sram[2].u_sram.u_macro/csb0     via4  ratio 10.67, allowed 6.00
   u_combiner.g_sram[5].u_sram.u_macro/csb0     via4  ratio 10.67, allowed 6.00
   u_combiner.g_sram[5].u_sram.u_macro/web0     via4  ratio 10.67, allowed 6.00
   u_combiner.g_sram[1].u_sram.u_macro/din0[2]  via4  ratio 10.67, allowed 6.00
   u_combiner.g_sram[0].u_sram.u_macro/csb0     via4  ratio 10.67, allowed 6.00
   [WARNING GRT-0243] Unable to repair antennas on 5 net(s) ... 5 lead into blocks

3. Cause
========

With the gate area of 0.06 um2 that the SRAM view gives each input, a single
via4 cut on the net already passes the allowed ratio. These nets came from
drivers on the far side of their SRAM and crossed it on met5. The csb0 pin of
g2, on its east edge, was driven by the wrapper's inverter 776 um away beside
the comparator band. No diode could be placed, since the pin lies inside the
10 um halo, which has no rows. Of the 192 SRAM inputs, 75 were driven from more
than 100 um away.

4. Fix
======

``cts_repair.tcl`` gives every SRAM input whose driver lies more than 100 um
away a buffer 15 um out from the pin, just past the halo, before timing repair.
The long wire then ends on a cell gate that a diode can protect.

========================================= ====== =====
Figure                                    Before After
========================================= ====== =====
nets with antenna violations after route  5      0
detailed route violations                 0      0
========================================= ====== =====

5. Not checked
==============

The sign-off antenna check was not run on this layout.
