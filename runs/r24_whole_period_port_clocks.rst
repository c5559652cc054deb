.. ==============================================================================
.. r24_whole_period_port_clocks.rst    Both revisions on whole-period port clocks
.. ==============================================================================

=====================================================================
Run r24: whole-period SRAM port clocks, both revisions signed off
=====================================================================

Run sram_whole_period measured the macro's precharge at ss, with its
extracted layout, at 7.67 ns, longer than the half period that the gated
inverted clocks of run r14 gave it. This run rebuilt both revisions from
synthesis, in the frozen outline and pins, with the RTL, constraints and flow
of the specification's section 4.2 (commits ``3ee61d7`` to ``8064abf``), and
signed them off with the new minimum high pulse of 8.0 ns and the read
derate of 21.1.

1. Changes
==========

* RTL (after freeze; reason: runs sram_layout and sram_whole_period): each
  SRAM port clock comes from a flop on core_clk's falling edge and a clock
  buffer, high for one period per request; the sequencer takes the held read
  data at the decision edge, and V goes; each read pin drives one buf_2;
  port 1 stays selected while armed and parks once after disarming; port 0
  parks after each access and its reads take one more wait state; in reset
  the port clocks are held high, in shift low.
* Constraints: one generated clock per port clock, a two-cycle setup and
  one-cycle hold path to core_clk, the port clocks' uncertainty, and the
  pulse width of 8.0 ns. Sign-off's configurations give the divided clocks
  their periods (26.666 ns in func, 80 ns in shift).
* Flow: the port clock cells and read buffers are held from the start of the
  floorplan and placed beside their pins before the tree; the port clock
  flops stay off the scan chains. The clock check judges the generated
  clocks, one corner a session.

2. Misses on the way
====================

* OpenSTA's first timing update had not ended after five minutes with the
  generated clocks' source on the port clock flop's clock pin, so sign-off's
  timing stalled. With the core_clk port as the source it ends in seconds,
  and the traced latency runs through the tree, the inverter, the flop and
  the buffer.
* The floorplan's timing repair removed 48 of the 96 read buffers, and
  placement repair sized the port clock flops up. They are now held from the
  start of the floorplan.
* The first sign-off missed setup by 0.122 ns on three ends, from the port 1
  park logic to the port clock flops, a half-cycle path to all six macros,
  whose flops take their clock one tree level above the leaves. The park
  request is now registered (``port1_park``); the SRAM model caught the first
  try, whose park after reset came one cycle late (rule reset-park).
* Sign-off asked for the generated clocks' uncertainty and periods, and for a
  reason right beside each multicycle path.
* The clock check read leads of -1.2 ns at ss and +1.1 ns at ff on the
  routed rev A with both corners loaded, and -0.28 to +0.15 ns with one
  corner a session. With two corners, the generated clocks' latency mixed
  them, as sign-off's notes warn. The Makefile now runs the check once for
  each corner.

3. Results
==========

``signoff run --record`` on the layouts of commit ``8064abf`` gave **SIGNOFF
PASS** for both revisions. The figures are listed below.

==================================== ================= =================
Figure                               Rev A             Rev B
==================================== ================= =================
setup, func, ss                      +0.833 ns         +0.899 ns
hold, ff, func and shift             +0.109 ns         +0.134 ns
setup, shift, ss                     +4.09 ns          +4.54 ns
port register skew                   126 ps            178 ps
clock slew, typical                  113.1 ps          111.0 ps
mean insertion delay, ss             3.31 ns           2.95 ns
static drop                          0.21% (3.9 mV)    0.23% (4.2 mV)
power, workload run                  48.7 mW           49.8 mW
synthesized cells                    27,528            30,739
utilization, placed / routed         39.2% / 41.6%     41.6% / 44.5%
mutants, all / control               28/30, 19/20      28/30, 19/20
coverage, lines / branches           100% / 98.9%      100% / 98.9%
DRC, LVS, antennas                   0, pass, pass     0, pass, pass
==================================== ================= =================

The utilization is the floorplan check's measure (``make utilization`` on
the final DEF for the routed figure): cell area with the tree, repair and
taps, without fill and decap, over the core less the SRAMs.

The worst read path of rev A runs from SRAM 3's port 1 clock to a timer
flop, with 1.765 ns of slack at ss after the read derate; rev B's has
2.846 ns. The loop arithmetic of section 4.2 leaves 3.44 ns with the rule
logic's estimate of 7.2 ns, so the rule logic with its wires takes about
1.7 ns more than that estimate on rev A. Below is sign-off's summary of the
two runs.

::

  SIGNOFF PASS trig: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS trig_revb: 30 passed; not applicable: rebuilt, levels, faults, record

4. Own checks
=============

Every own check passed on both revisions: the clock check (24 of 24 port
clock windows on each, at both corners, on sign-off's parasitics), the
placed-design and frozen-floorplan check, the floorplan and scan check,
equivalence, the scan shift through four chains and the four-state run. The
port clocks fall between 0.28 ns before and 0.15 ns after their capture
registers at ss (rev A; rev B -0.25 to +0.11 ns), and rise again at least
6.26 ns after them.

The rewritten clock check was seen to fail on two layouts planted on rev A's
tree database: a clkdlybuf4s50 before SRAM 2's port 1 inverter (the fall came
0.769 ns after the capture registers) and that port's flop clocked without
the inverter (the timer lost the clock's path and read the fall 2.95 ns
before them). Its hold-window item was not seen to fail, because no planted
layout brought a port clock's rise 5 ns earlier.

``make eco-margin`` on rev A read the ECO's setup slack at most 0.186 ns above
sign-off's, and hold at most 0.049 ns above. The read buffers took away the
0.530 ns of run r23, since the derate no longer scales a long wire's load.
The margins of 0.53 and 0.07 ns were kept.

5. Duty cycle
=============

The port clocks' high phase no longer depends on core_clk's duty cycle. The
falling edge may move by the slack of the half-cycle paths into the SRAMs
and the port clock flops (0.877 ns, rev A) and of the read paths (1.765 ns),
so core_clk's high phase must be at least 5.8 ns and its low phase at least
4.9 ns, in place of the low phase of 6.1 ns that the release 1.1 clocking
needed (integration notes, section 5.1).

6. Clean clone and release
==========================

``make signoff NUM_CORES=8`` on a clean clone of ``0e625c2`` with an empty
HOME gave SIGNOFF PASS on both revisions, every own check passing and final
DEFs byte-identical to this run's, in 33 minutes. ``signoff run --release``
at ``187b31c`` gave SIGNOFF PASS on both, with ``release: true`` and nothing
not run: release 1.2. CI (``.ci/run``) passed on a clean clone of
``187b31c`` in 5 minutes 39 seconds.

7. Open
========

* The slow-corner read of port 1 (run sram_whole_period) stays in
  ``signoff/pending``.
* The SRAM model's limits are listed in the testbench README, section 6.2.
