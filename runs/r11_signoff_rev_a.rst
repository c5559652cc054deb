.. ==============================================================================
.. r11_signoff_rev_a.rst    First whole sign-off run on the routed rev A
.. ==============================================================================

==========================================
Run r11: whole sign-off on the routed rev A
==========================================

1. Run
======

The register-file change of run r10 was reverted (commit ``2c94b76``), the
layout was rebuilt from synthesis to GDS at eight threads with the flow of run
r09, and ``signoff run signoff/trig.toml`` was run whole at eight threads. The
drop analysis was fed at the met4 strap ends on the north and south edges
only, 162 points on VDD and 164 on VSS, written by
``scripts/power_sources.py``. The run took 16 minutes.

2. Verdict
==========

28 checks passed, two failed and four had nothing to judge. The summary lines
of the report are below.

::

   PASS  structure    7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  slack        47 of 48 items passed
         fail setup/func/ss_100C_1v60: -0.79852 ns (at least 0),
              u_regfile.cfg_addr[3]$_DFFE_PP_/Q to u_regfile.rdata[0]$_DFFE_PP_/D;
              12 of 19484 endpoints miss, by 5.439 ns in all
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for trig
   SIGNOFF FAIL trig (not signed off): 28 passed; failed: slack, record

The worst path is below, from the slow-corner setup report.

::

   Startpoint: u_regfile.cfg_addr[3]$_DFFE_PP_
   Endpoint: u_regfile.rdata[0]$_DFFE_PP_
      3.4599 ^ u_regfile.cfg_addr[3]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_4)
     16.4459 ^ u_regfile.rdata[0]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_4)
     15.6474   data required time
     -0.7985   slack (VIOLATED)

3. Figures
==========

The main figures of the run are listed below.

================================ =====================
Figure                           Value
================================ =====================
setup slack, func, slow          -0.799 ns
setup slack, func, typical       +3.599 ns
setup slack, shift, slow         +9.022 ns
hold slack, worst (shift, fast)  +0.111 ns
hold slack, func, fast           +0.141 ns
clock latency, core_clk, slow    3.27 ns
port register skew               0.117 ns
clock slew, typical              116 ps
cell area (no fill, decap, tap)  447,777 um2
die                              2,282.06 x 1,044.48 um
power (workload)                 66.8 mW, 47.0 mW in the SRAMs
static drop, worst rail          5.7 mV (0.32%)
DRC markers, router violations   0, 0
mutants caught                   29 of 30, 19 of 20 in control logic
coverage                         100% lines, 98.9% branches
================================ =====================

4. Diagnosis
============

The failing paths are the configuration read mux, from the register file's
address register through the read data of every unit to the read-back
register, 13 ns of data delay with loads of up to 436 fF. Synthesis groups
the mux cells into the register file, and the placer puts them on both sides
of SRAM column B. The same paths had +1.16 ns on an earlier placement, so they
move by about 2 ns from one placement to the next. Registering the units' read
data before the merge (run r10) removed the path but moved the cut across
column B beyond the router's tracks.

The project's clock check on the same parasitics passed 21 of 24 SRAM capture
windows. At g4 the capture registers are clocked up to 0.032 ns after the SRAM
clock pin at the slow corner, against a window of 0 to 0.3 ns before it.

5. Open
=======

Setup at the slow corner in func, the record of the main figures, and the
three SRAM windows at g4 stand in ``signoff/pending``.
