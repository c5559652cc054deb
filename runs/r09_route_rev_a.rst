.. ==============================================================================
.. r09_route_rev_a.rst    Routed rev A, sign-off timing groups
.. ==============================================================================

========================================
Run r09: routed rev A, state at hand-off
========================================

1. Run
======

``make route gds views image`` from synthesis to the hand-off views, eight
threads, after the constraints put ``scan_out[3]`` on hclk. Synthesis to the
final database took under three minutes: the tree step 44 s, global routing
22 s and the detailed route 8 s. A second run from the tree on gave the same
figures. Sign-off's groups slack, electrical and
clocks then took 3 minutes, and the clock check on its parasitics 30 s.

2. Results by stage
===================

The figures below are the flow's own at each stage, with each corner timed in
one session on the stage's parasitics. At global route the routes were made
again in that session, without the flow's incremental repairs.

================== ========== ========== ========== ========== ======================
Stage              Setup slow TNS slow   Hold fast  Setup fast Other
================== ========== ========== ========== ========== ======================
Tree and repair    +0.019 ns  0          +0.150 ns  +3.201 ns  latency 3.06 ns, slow
Global route       -0.912 ns  -6.74 ns   +0.132 ns  +3.060 ns  0 edges short
Detailed route     -0.821 ns  -6.48 ns   +0.115 ns  +3.193 ns  0 violations
================== ========== ========== ========== ========== ======================

Global routing left 3,603 tracks over the adjusted capacity and none over the
free tracks. The detailed route ended with no violation and no antenna fault.
The cell area without SRAMs and fill is 464,286 um2.

3. Sign-off timing groups
=========================

Electrical and clocks passed, and slack failed at the slow corner in func.

::

   FAIL  slack  47 of 48 items passed
         fail setup/func/ss_100C_1v60: -0.79852 ns (at least 0),
              u_regfile.cfg_addr[3]$_DFFE_PP_/Q to u_regfile.rdata[0]$_DFFE_PP_/D;
              12 of 19484 endpoints miss, by 5.439 ns in all
   PASS  clocks 16 of 16 items passed
   figures: period_ns=13.333 setup_slack_ns=-0.79852 hold_slack_ns=0.11062

================================ ========= =========
Figure (sign-off)                Value     Mode
================================ ========= =========
setup, slow                      -0.799 ns func
hold, fast                       +0.111 ns shift
hold, fast                       +0.141 ns func
clock latency, slow              3.27 ns
port register skew               0.117 ns
clock skew, whole tree           0.61 ns
clock slew, typical              116 ps
================================ ========= =========

The failing paths run from the register file's address register through its
read mux to the read-back register. The path takes 13.0 ns of data delay and
crosses loads of up to 436 fF. The register file stands on both sides of
column B (30,900 um2 in the comparator band, 10,000 um2 in the sequencer band),
so its read mux crosses the column. The same paths met timing with +1.16 ns in
the run before the constraint change, whose placement differed, so their slack
moves by about 2 ns from one placement to the next.

4. Clock check
==============

The clock check on the sign-off parasitics passed the hclk balance (-0.028 ns
at the slow corner and +0.036 ns at the fast one from core_clk's mean) and
the port registers (at most 0.117 ns from the mean), and missed three SRAM
windows, all at g4 (run r08). core_clk's mean insertion delay is 3.27 ns at
the slow corner and 1.20 ns at the fast one.

::

   FAIL sram [4]/clk0 fast    registers -0.004 to -0.002 ns before the pin, window 0 to 0.3
   FAIL sram [4]/clk1 slow    registers -0.032 to -0.026 ns before the pin, window 0 to 0.3
   FAIL sram [4]/clk1 fast    registers -0.027 to -0.023 ns before the pin, window 0 to 0.3

5. Not checked
==============

Sign-off groups other than slack, electrical and clocks were not run on this
layout, so DRC, LVS, antenna, grid, IR drop and power are unchecked. The GDS
was streamed and its pin shapes copied to datatype 20, and its cells were all
found, but it was not read back by a DRC deck. Metal density fill was not
added, and filler cells alone fill the rows. The setup failure and the three
SRAM windows stay open.
