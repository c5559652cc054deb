.. ==============================================================================
.. r03_placed_checks.rst    Placed-design checks: supplies and scan enable
.. ==============================================================================

=============================================
Run r03: placed-design checks find two faults
=============================================

1. Run
======

The placed database of run r02 was read with the slow Liberty and the func
constraints by the project's placed-design check, which fails on
unconstrained endpoints, constraints that match nothing, illegal macros and
unconnected supply pins.

2. Failures
===========

The check failed with 9,415 misses. The lines below are from its report.

::

    FAIL constraint Warning: There are 9378 unconstrained endpoints.
    FAIL constraint   u_ahb_slave.ahb_hrdata[0]$_DFFE_PP_/SCE
    FAIL supply scan_lockup/VPWR is not on VDD or VSS
    FAIL supply scan_in_3_buffer/VGND is not on VDD or VSS

3. Causes and fixes
===================

Every scan flop's SCE pin was unconstrained, because the flow leaves
``scan_en`` and ``scan_mode`` free and they had no input delay. They now have
the 8 ns budget of the other scan ports in the func constraints.

The lockup latch and the eight scan port buffers are created after the power
grid, and nothing joined their supply pins. The stitching script now runs
``global_connect`` after it adds them.

One more endpoint, the D pin of the synchronous reset synchronizer, is listed
by the timer as unconstrained, although the set_max_delay on ``core_rst_n``
bounds it. The check now looks up each listed pin and accepts it only where a
path to it carries a max_delay requirement.

4. After
========

The check passed on a new placement with the fixes, and the placed worst
slack at the slow corner fell from +3.23 ns to +1.49 ns, now that the scan
enable tree is timed. A constraint that matches nothing was then planted in a
copy of the constraints (a false path from a port that does not exist), and
the check failed on it as it should.

5. Checks seen to fail
======================

Each of the project's own checks was run once on a bad input, and each failed
as it should. The inputs and the lines printed are listed below.

==================== ============================================ ==========================================
Check                Bad input                                    Printed
==================== ============================================ ==========================================
floorplan and scan   placed DEF with SRAM g2 turned from MY to R0 ``FAIL sram_orient group 2 R0, target MY``
placed design        constraints with a false path from a port    ``a constraint matches nothing``
                     that does not exist
placed design        copy of the placed layout with the flop      ``FAIL reset planted_async_flop has an
                     before a clock-gate enable replaced by one   asynchronous reset and drives ...``
                     with an asynchronous clear
                     (``tests/cases/plant_async_driver.tcl``)
equivalence          placed netlist with one and2 cell turned     ``Verdict: NOT-EQUIVALENT (exit 1)``
                     into an or2
scan shift           placed netlist with one scan data pin of     ``scan check: FAIL, 3 problems``
                     chain 1 tied low
four-state run       a copy of the bench that arms with unwritten exit status 1, unknown ``tx_decision``
                     rules
==================== ============================================ ==========================================
