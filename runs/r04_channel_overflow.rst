.. ==============================================================================
.. r04_channel_overflow.rst    First clock tree and global route, rev A
.. ==============================================================================

=============================================
Run r04: first global route, column B channel
=============================================

1. Run
======

Clock tree, timing repair and global route on the placement of run r02, eight
threads. The tree took 30 s and global routing 17 s.

2. Result
=========

The tree met its limits, with an insertion delay of 2.53 to 2.63 ns and a skew
of 103 ps at the slow corner. After repair the slow corner kept +2.52 ns of
setup slack and the fast corner +0.150 ns of hold slack. Global routing then
stopped with congestion.

::

   [INFO GRT-9011] Tightest area (1104.0, 455.4) (1131.6, 483.0) um: 150% of what
                   detailed routing can fill; 8.7% of the die is above 100%.
   [WARNING GRT-1285] 481 nets must cross the edge of the area from (1104.0, 483.0)
                   to (1545.6, 558.9) um, but at these settings the router counts
                   338 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

3. Cause
========

The area in the report is the channel between the two SRAMs of column B. The
congestion map showed the overflow in that channel, at its mouths and in the
middle of the sequencer band beside it. The placer had filled the channel with
logic from both bands. Of the 482 nets that cross the channel's edge, 211
belong to the register file, 82 to the rule table and 58 to the combiner. The
placed cells in the channel were 1,284 um2 of register file, 1,605 um2 of rule
table and 1,060 um2 of combiner, and no stream delay. The soft blockages at the
mouths keep out only the first 40 um of each end.

Changes of the router's settings alone were tried at global route on the same
placement. A uniform layer adjustment of 0.2 left 35 gcell edges short of
tracks, and met3 to met5 without adjustment left 4. A placement density of 0.6
left one edge short. A density limit of 20% over the whole length of each
centre channel left none. The counts are those of the last routing pass.

4. Fix
======

``floorplan.tcl`` holds each centre channel to a placement density of
``CHANNEL_DENSITY`` (20%). The event registers at the read pins and the lookup
select still fit in it.

====================================== ============ ============
Figure                                 Before       After
====================================== ============ ============
gcell edges short of free tracks       51           0
tracks over the adjusted capacity      12,752       5,929
cells in the column B centre channel   5,199 um2    1,351 um2
nets across the column B channel edge  482          not reported
====================================== ============ ============

5. Not checked
==============

The remaining load over the adjusted capacity lies along the same channel and
on the north channel of column B. The register file and the sequencer still lie
on both sides of column B, which the floorplan's band sizes cause.
