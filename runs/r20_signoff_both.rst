.. ==============================================================================
.. r20_signoff_both.rst    Whole sign-off of both revisions after closure
.. ==============================================================================

====================================================
Run r20: whole sign-off of rev A and rev B
====================================================

1. Route overflow of rev B (run r19)
====================================

After the read derate rose from 15.1 to 15.3 (run sram_port_clock), rev B's
global route overflowed twice. First about 500 cells of the counted
comparators lay in column B's edge channels, and the router reported 1,386
nets across the comparator band's edge against 1,000 tracks. With the edge
channels held to the channel density during global placement, the overflow
moved to column A's channel mouth (9,737 tracks over, wirelength 4.49 mm).
The cause was the target density of 0.50, below the comparator band's own
52 to 55%, which made global placement push the band's cells into the
channels. At 0.60, the bands' limit, the global route of rev A fell from
3.94 to 3.49 mm and that of rev B from 4.49 to 3.78 mm, and both routed with
no violation.

2. Results
==========

Both revisions were signed off from the layouts of commit ``ec1a5d4`` with
``--record``, which wrote ``runs/signoff.csv``. The lines below are quoted
from the two runs.

::

   rev A  FAIL  clocks  fail slew/func/tt_025C_1v80: 153.41 ps (at most 150),
                u_cmp_bank.g_mask[13].u_mask_cmp.g_word[4].u_word.q[26]$_DFF_P_/CLK;
                32 of 9151 pins over
   rev A  SIGNOFF FAIL trig (not signed off): 28 passed; failed: clocks
   rev B  FAIL  slack  fail hold/shift/ff_n40C_1v95: -0.004104 ns (at least 0),
                u_bridge.payload_addr[10]$_DFFE_PP_/Q to u_regfile.cfg_addr[10]$_DFFE_PP_/D;
                3 of 20697 endpoints miss
   rev B  PASS  frozen  3 of 3 items passed
   rev B  SIGNOFF FAIL trig_revb (not signed off): 29 passed; failed: slack

The figures are listed below.

=============================== ================= =================
Figure                          Rev A             Rev B
=============================== ================= =================
setup, func ss                  +0.722 ns         +1.068 ns
hold, func ff / shift ff        +0.118 / +0.107   +0.128 / -0.004
clock slew, typical             153.4 ps          135.2 ps
port register skew              148 ps            202 ps
static drop                     0.22%             0.23%
power                           49.5 mW           49.3 mW
cells, synthesis                27,367            29,299
DRC                             0                 0
=============================== ================= =================

The project's own checks passed on both layouts: clock check (24 of 24 port
clock windows each), placed-design and frozen-floorplan check, floorplan and
scan check (39.2% and 41.7% placed), equivalence, scan shift (2,548 and
2,693 cycles) and the four-state run.

3. Not done
===========

The slew miss of rev A (one configuration word's clock gate driving 32
flops) and the shift hold miss of rev B (three bridge-to-register-file
paths, 0.0096 ns in all) are small, and both are for the routed ECO: an
upsized clock gate and hold buffers with the shift mode timed as well. They
were not attempted in this run and stand in ``signoff/pending``. The release
run was not made, since neither revision gives SIGNOFF PASS.
