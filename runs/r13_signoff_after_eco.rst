.. ==============================================================================
.. r13_signoff_after_eco.rst    Whole sign-off of rev A after the timing ECO
.. ==============================================================================

===============================================
Run r13: whole sign-off after the timing ECO
===============================================

1. Run
======

The flow was rebuilt from synthesis to GDS with the timing ECO stage of run
r12, at commit ``5d57d9d`` and eight threads, and ``signoff run`` was run whole
with ``--record``, which wrote ``runs/signoff.csv``. The pending rows for setup
and the record then had nothing under them and were removed, and the whole run
was made again on the same layout to give the verdict.

2. Result
=========

The second whole run gave SIGNOFF PASS. The project's clock check on the
same parasitics still misses two SRAM capture windows.

::

   PASS  slack        48 of 48 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS trig: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL sram [4]/clk1 slow    registers -0.032 to -0.026 ns before the pin, window 0 to 0.3
   FAIL sram [4]/clk1 fast    registers -0.027 to -0.023 ns before the pin, window 0 to 0.3

The main figures before and after the ECO are listed below.

================================ ============ ============
Figure                           r11          r13
================================ ============ ============
setup slack, func, slow          -0.799 ns    +0.922 ns
setup slack, shift, slow         +9.022 ns    +9.022 ns
hold slack, worst (shift, fast)  +0.111 ns    +0.111 ns
port register skew               0.117 ns     0.116 ns
cell area (no fill, decap, tap)  447,777 um2  447,822 um2
power (workload)                 66.8 mW      66.8 mW
static drop, worst rail          0.32%        0.32%
DRC markers                      0            0
SRAM windows missed (own check)  3            2
================================ ============ ============

3. Open
=======

The two windows at g4 port 1 are the only open item, in ``signoff/pending``
under the key ``clock-check``. The event registers of g4 are clocked 26 to
32 ps after the SRAM clock pin. The SRAM holds its read data for about 1 ns
after its rising edge in its model, so the capture is expected to work, but
the window of the specification is not met and the read hold time of the
macro is not characterized.
