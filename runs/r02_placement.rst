.. ==============================================================================
.. r02_placement.rst    First placement on the designed floorplan
.. ==============================================================================

====================================
Run r02: first placement, rev A
====================================

1. Run
======

Synthesis, floorplan, grid, scan replacement, global placement with scan
stitching, legalization and repair at both corners, from commit ``5142eb0``,
four threads. The whole run took under two minutes.

2. Floorplan
============

The outline came from the measured cell area at 42% utilization, with the
core height set by a column of two SRAMs. The figures are below.

================================ ==========================
Item                             Value
================================ ==========================
Die                              2,281.60 x 1,044.48 um
Core                             2,261.36 x 1,022.72 um
Aspect ratio                     2.21
SRAM columns (x)                 54.74, 1,100.22, 1,771.72
Comparator band                  590.18 um wide
Sequencer band                   216.20 um wide
West and east bands              44.62 um each
================================ ==========================

3. Timing and utilization
=========================

Placed timing at the slow corner in func, with ideal clocks and placement
parasitics, met the cycle. The worst core_clk path ran from the last scan flop
of a chain to ``scan_out[0]``. The band utilizations below are measured on the
placed layout and scaled by 1.08 for rev B.

=================== ====== ========== ===========
Region              Rev A  Rev B est. Limit
=================== ====== ========== ===========
Core less SRAMs     39.2%  --         42% (outline)
Comparator band     51.4%  55.5%      60%
Sequencer band      47.4%  51.1%      60%
West band           5.7%   6.2%       60%
East band           6.2%   6.7%       60%
=================== ====== ========== ===========

================== ========
Figure             Value
================== ========
WNS core_clk       +3.23 ns
TNS                0.00 ns
WNS hclk           +7.29 ns
Hold (fast, ideal) +0.01 ns
SRAM read to V     +3.96 ns (estimate, typical SRAM model)
================== ========

The four scan chains hold 2,285, 2,285, 2,285 and 2,284 flops.

4. Weaknesses seen
==================

The stream delay line did not follow the plan into the column channels: 54% of
its flops went to the sequencer band. The outer bands are nearly empty. Both
are left for the clock-tree and routing runs to judge.
