.. ==============================================================================
.. r07_sram_clock_window.rst    First sign-off timing, SRAM clock windows
.. ==============================================================================

=========================================
Run r07: first sign-off timing, SRAM pins
=========================================

1. Run
======

The flow of run r06 to the final database and views, then the sign-off groups
slack, electrical and clocks on the final DEF, and the project's clock report
on the final layout at both corners.

2. Result
=========

Sign-off passed all three groups, with +0.288 ns of setup slack (func, slow)
and +0.057 ns of hold slack (shift, fast). The clock report missed four SRAM
windows on the router's own extraction, and four others on the sign-off
parasitics.

::

   FAIL sram [2]/clk0 fast    registers -0.007 to 0.004 ns before the pin, window 0 to 0.3
   FAIL sram [4]/clk1 slow    registers 0.208 to 0.425 ns before the pin, window 0 to 0.3
   FAIL sram [5]/clk0 slow    registers -0.026 to 0.003 ns before the pin, window 0 to 0.3
   FAIL sram [5]/clk0 fast    registers -0.035 to -0.024 ns before the pin, window 0 to 0.3

3. Cause
========

After the tree, each SRAM clock pin had been given a clock buffer of the size
that left the widest margin to its window on placement estimates, and the
margins were 0.026 to 0.069 ns. The pins and their capture registers hung on
branches of the tree up to 1.2 mm apart. The event registers of g0 stand in
the column B channel, 650 um from their SRAM, and the eight read-back
registers, which capture port 0 of all six SRAMs, stand beside column B.
Routing moved the skew between such branches by up to 0.2 ns, and the skew of
the whole tree grew from 0.133 to 0.254 ns at the slow corner. The pin of g5
port 0, estimated at 0.174 to 0.189 ns after its registers, came out 0.026 ns
before them.

4. Fix
======

``cts_repair.tcl`` gives each set of capture registers a branch of its own,
copied from the tree buffers above the leaf of its latest register, and hangs
its SRAM pins on the same copies through a pin buffer and a second buffer
beside the pin. Registers and pins then share the tree down to their last few
stages. Run r08 records the faults met while this was built.

=============================== ============== ===============
Figure                          Tree alone     Own branches
=============================== ============== ===============
spread of the registers of a    up to 0.22 ns  under 0.01 ns
pin, slow corner
windows missed, sign-off        4 of 24        1 of 24 (r08)
parasitics
=============================== ============== ===============

5. Not checked
==============

The sign-off command does not judge these windows. The clock report is the
only check of them.
