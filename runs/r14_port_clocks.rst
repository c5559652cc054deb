.. ==============================================================================
.. r14_port_clocks.rst    SRAM port clocks, first layout and its checks
.. ==============================================================================

=========================================
Run r14: SRAM port clocks, first layout
=========================================

1. Cause
========

In run r13 two of the 24 SRAM capture windows missed by 26 to 32 ps at g4
port 1, and the SPICE estimate of the half-cycle read with array wiring
(5.92 ns, run sram_read) exceeded the 5.57 ns allowed after the falling edge.
Both come from the macro reading in the low phase of core_clk. Each SRAM port
now has its own clock, core_clk inverted and gated, so the read has a whole
cycle (Sabang-TRIG specification, section 4.2).

2. Changes
==========

* RTL (commit ``fb6ea79``): ``trig_clock_gate_inv`` (inverter and
  ``sdlclkp``) for each port, enables for the access, the park pulse with the
  select off and the reset pulses in ``trig_combiner``, and six assertions.
* Constraints: a late derate of 15.1 on the macro's cell delays, a 5.40 ns
  minimum high pulse width on every macro clock pin, and a 2 ns budget for
  ``scan_en`` and ``scan_mode`` in the flow. The first synthesis with the
  8 ns scan budget missed by 3.05 ns, from ``scan_en`` to the test pins of the
  new gates, whose latches close at the falling edge.
* Flow: the outline, rows, SRAM places and pins are read from the frozen
  table. The port clock gates are placed beside their pins before the tree,
  and the balanced SRAM capture branches and their tuning on global routes are
  removed. The clock check holds each port clock to core_clk inverted and its
  read start to at most 0.3 ns after its capture registers.

3. Checks seen to fail
======================

The assertions were run in the bench on copies of the RTL with one change
each. Every run of each copy failed, with the messages below.

======================================== ==================================================================
Change                                   First message
======================================== ==================================================================
no park pulse on port 1                  ``port1_parked: port 1 left selected after its data were sampled``
no reset pulses on port 0                ``port0_reset: port 0 not deselected in reset``
port 1 gate open in the shut cycle       ``port1_shut: port 1 clocked before its data were sampled``
======================================== ==================================================================

The clock check was run on two planted copies of the clock tree database
(``tests/cases/plant_port_clock.tcl``). Both failed, as listed below.

======================================== ==================================================================
Planted fault                            Result
======================================== ==================================================================
g4 port 1 gate fed past its inverter     ``the pin is not clocked by core_clk inverted``, both corners
two delay cells before g4's clk0         read starts 1.490 ns (slow) and 0.566 ns (fast) late, limit 0.3
======================================== ==================================================================

4. Results
==========

The layout was built from synthesis at this state of the work tree and the
layout groups of sign-off were run on it (function left out, because the
bench was being changed). Every group passed. The figures are listed below
against run r13.

=============================== ================= =================
Figure                          r13               r14
=============================== ================= =================
cells, synthesis                27,342            27,356
setup, func ss                  +0.922 ns         +0.882 ns
hold, shift ff                  +0.111 ns         +0.107 ns
A to V, worst                   (half cycle)      +4.45 ns, read
                                                  6.55 ns derated
port 0 read, worst              --                +2.41 ns
port 1 address, half cycle      --                +2.14 ns
port clock gate enables         --                +0.96 ns
macro clock high pulse          --                6.29 ns, +0.89 ns
SRAM windows (clock check)      22 of 24          24 of 24, at most
                                                  0.075 ns (placed)
DRC                             0                 0
=============================== ================= =================

At the tree the port clocks fell with their capture registers, within
-0.023 to +0.075 ns, because the tree builder balances the inverter input as a
sink. No useful skew was needed.

5. Timing ECO margin
====================

The ECO's own extraction was compared with the sign-off's on the final layout
(``make eco-margin``) over the 1,337 worst endpoints. The ECO read from 0.338
ns less to 0.221 ns more slack than sign-off, with a median of 0.091 ns less.
The ECO's setup margin is therefore 0.23 ns, in place of the judged 0.3 ns.
