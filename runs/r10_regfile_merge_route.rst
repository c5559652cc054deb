.. ==============================================================================
.. r10_regfile_merge_route.rst    Global route after the register file change
.. ==============================================================================

===============================================
Run r10: global route after the read data merge
===============================================

1. Run
======

``make route`` from synthesis at commit ``ee61a9c``, whose register file merges
its read data one edge after the unit muxes, with the flow of run r09, eight
threads. It stopped in global routing after 1 min 43 s.

2. Result
=========

Placement kept +1.40 ns of setup slack. After the tree the slow corner kept
+0.406 ns and the fast corner +0.150 ns of hold slack, with an insertion delay
of 2.44 to 2.52 ns. Global routing then stopped with congestion.

::

   [WARNING GRT-9012] 9% of the die asks for more than detailed routing can fill, up to
                      151% near (1531.8, 924.6) um. ... 8 gcell edges short of free tracks
   [WARNING GRT-1285] 693 nets must cross the edge of the area from (0.0, 0.0) to
                      (1552.5, 1044.5) um, but at these settings the router counts 494
                      tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

3. Cause
========

The edge in the report is the east side of column B, where the sequencer band
begins. Across it the router counts only the horizontal tracks of the
column's three channels and those of met5 over its SRAMs, and 693 nets must
cross. The congestion map shows the same places as in run r04: the centre
channel of column B, its north and south channels, and met5 over its SRAMs. The channels hold few cells since run r04, so the load is wires that
pass between the comparator band and the sequencer band.

Lower capacity cuts inside the column channels alone were tried at global
route on the same tree. The router takes a region cut as a further cut, and it
left 7 edges short and 18,760 tracks over the adjusted capacity, against 8 and
11,442.

4. Fix
======

None at routing. The nets between the two bands must cross column B wherever
its cells stand, so the register file and the sequencer need to keep their
logic on one side of the column, or the floorplan must give the column more
room. The files of run r09 were left in place.

====================================== =========== ===========
Figure                                 r09         r10
====================================== =========== ===========
gcell edges short of free tracks       0           8
nets across column B's east side       not shown   693
setup slack after the tree, slow       +0.019 ns   +0.406 ns
====================================== =========== ===========

5. Not checked
==============

No detailed route, GDS or sign-off run was made at this commit.
