.. ==============================================================================
.. r06_def_blockages.rst    Final DEF refused by OpenROAD
.. ==============================================================================

=================================
Run r06: final DEF, blockage form
=================================

1. Run
======

The flow of run r05 with the SRAM input buffers, to the final DEF, the GDS and
the hand-off views, and then the layout picture from the final DEF.

2. Result
=========

The route was clean of violations and antenna faults. OpenROAD refused the
final DEF, which sign-off also reads.

::

   Only one of these statements is allowed per LAYER. Updated the DEF file to
   define a valid BLOCKAGES PLACEMENT statement. Error in file final.def at
   line 135732, on token 20.000000.
   [ERROR ODB-0421] DEF parser returns an error!

3. Cause
========

The channel density limits of run r04 were soft and partial blockages at once.
The layout database holds both, and its DEF writer prints
``+ SOFT + PARTIAL 20``, which the DEF syntax does not allow. A partial blockage
that is not soft was tried first, and legalization then refused the taps under
it (DPL-9532).

4. Fix
======

The limits steer global placement alone. ``channel_release.tcl`` runs before
the resizer stage of placement and removes every blockage with a density
limit, so that nothing downstream sees them and the placed and final DEF hold
only the soft blockages at the channel mouths.

======================================= ============= ===========
Figure                                  Before        After
======================================= ============= ===========
final DEF read by OpenROAD              no (ODB-0421) yes
soft blockages in the final DEF         9             6
cells in the column channels (placed)   not measured  19,634 um2
======================================= ============= ===========

5. Not checked
==============

Cells placed into the channels by the repairs after global placement are not
limited. The floorplan check still counts 6 channel mouth blockages and passes.
