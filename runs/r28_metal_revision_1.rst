.. ==============================================================================
.. r28_metal_revision_1.rst    Metal revision 1 of both revisions
.. ==============================================================================

==============================================================
Run r28: decision bit 14 (FIRST) in metal on both bases
==============================================================

Metal revision 1 adds decision bit 14, FIRST, and raises REVISION [31:24] to
1, on rev A's base of release 1.3 and rev B's base of release 1.3.1, with
metal and vias alone (specification, section 12.7). The bases are not
rebuilt: each change starts from its base's routed database. The trial
re-tie of run r26 is superseded, and its files left the build with this run
(they stand at commit a6fa2bc).

1. The change
=============

Both registers of the bit were already in the bases, kept by synthesis,
with the D input of ``u_sequencer.decision[14]`` tied to 0 by a ``conb_1``.
Each change list moves that input from its tie to a spare ``mux2_1``, which
selects the next TRIGGER (the D net of ``decision[1]``) while TRIGGERED is
clear and its cluster's tie otherwise. A spare ``buf_4`` carries TRIGGERED
to the multiplexer. No spare flop is used, so the scan chains keep their
lengths. The stage reported the nets below.

============================ ======================================== ========================================
Item                         Rev A (``eco/metal1_a.changes``)         Rev B (``eco/metal1_b.changes``)
============================ ======================================== ========================================
spares used                  ``spare_centre_b_buf_4_0``,              ``spare_decision_buf_4_0``,
                             ``spare_centre_c_mux2_1_0``              ``spare_output_mux2_1_0``
tapped, wiring kept          ``_7746_`` (met1 to met3), branch        ``net31754`` (met1 to met4), branch from
                             from met2 260.3 um away;                 met3 139.2 um away; ``net29291`` (met1
                             ``net30264`` (met1 to met4), 10.6 um     to met3), 10.1 um
new                          ``metal1_triggered``, ``metal1_first``   the same
re-routed                    both clusters' tie nets, ``net7``        the same, with ``net5`` (its tie keeps
                             (left with its tie alone), REVISION [24] ``decision[15]``)
cells                        130,137, none added, moved or resized    131,094, none added, moved or resized
route faults                 0                                        0 at new wiring, 1 between base shapes
new wiring                   met1 to met3 with li1 contacts           the same
wire length (sign-off)       +1,320 um                                about +800 um
============================ ======================================== ========================================

2. The stage
============

The stage of release 1.3 removed and re-routed every net that a change
named, and refused one with met4 wiring. Tapping ``net30264`` or
``net31754`` that way would have changed met4, so a net that only gains
pins now keeps its wiring and gains a branch. Two tries came first:

* A branch to the net's nearest pin stopped at once: the router found no
  access to ``decision[1]/D`` under its own net's held wiring (DRT-0073).
* A branch from a temporary pin on the nearest met2 or met3 wire routed,
  but with the net's other pins set aside for the session, the router
  reported 15 faults between the held wiring and those pins (shorts and
  minimum area on li1, one spacing). Leaving the net's li1 shapes and
  contacts out of the session removed them on rev A. On rev B one spacing
  fault remained, at (1032.86, 444.96) on met1, 550 um from any new wire,
  between shapes of the base. The stage now stops only on a fault within
  2 um of new wiring, and counts the others (FLW 993).

Sign-off's DRC and LVS on the final GDS passed on both changes (section 3).

3. Results
==========

Both changes were signed off whole (``--record``) with their frozen tables
against the base's final DEF: base layers, pins, pin order, outline, via3,
met4, via4 and met5. The figures against the bases (runs r25 and r27) are
listed below. Sign-off records wire length to five digits.

=========================== ============= ============= ============= =============
Figure                      Rev A base    Rev A metal 1 Rev B base    Rev B metal 1
=========================== ============= ============= ============= =============
verdict                     PASS          PASS          PASS          PASS
frozen items                --            8 of 8        --            8 of 8
setup, worst, ns            +1.108        +1.110        +0.625        +0.625
hold, worst, ns             +0.1149       +0.1150       +0.0854       +0.0854
power, mW                   49.910        49.912        50.084        50.085
wire length, um             2,631,310     2,632,630     3,020,520     3,021,300
synthesized cells           27,790        27,812        29,889        29,909
=========================== ============= ============= ============= =============

The synthesized netlists of the patched RTL have 22 and 20 more
cells than the bases'. Sign-off's equivalence compares each changed layout
with that netlist, so the layout is not expected to have those cells.

The new paths were timed in OpenROAD on sign-off's database and parasitics
of each change, one corner a session. The worst path of each is listed
below with its slack, and section 12.7 of the specification sets them
beside the estimates.

============================================= ============ ============
Path                                          Rev A        Rev B
============================================= ============ ============
SRAM read, next TRIGGER to ``decision[14]``   +2.247 ns    +2.806 ns
``triggered`` to ``decision[14]``             +7.905 ns    +8.637 ns
``decision[1]``, the tapped net's own end     +3.330 ns    +3.440 ns
``triggered`` to the STATUS read (tapped)     +6.048 ns    +5.000 ns
hold into ``decision[14]``, ff, worst         +0.811 ns    +0.679 ns
============================================= ============ ============

The worst new path of rev A, at ss::

  38.645 v load_slew30264/X (sky130_fd_sc_hd__buf_6)
  39.745 v spare_centre_c_mux2_1_0/X (sky130_fd_sc_hd__mux2_1)
  39.748 v u_sequencer.decision[14]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
  41.995   data required time
   2.247   slack (MET)

In rev A the 260 um branch hangs on the ``sdfxtp_1`` of ``triggered``,
whose rising output now has 1.294 ns of slew at ss, against the limit of
1.5 ns, and whose read path lost 0.71 ns (+6.762 to +6.048 ns)::

   3.216 ^ u_sequencer.triggered$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)
   4.824 ^ u_sequencer.triggered$_DFFE_PP_/Q (slew 1.294)
   6.038 ^ spare_centre_b_buf_4_0/X (sky130_fd_sc_hd__buf_4)
   7.425 v spare_centre_c_mux2_1_0/X (sky130_fd_sc_hd__mux2_1)
   7.905   slack (MET)

4. Own checks
=============

The own checks of the bases ran on both changed layouts
(``make metal1-checks-a``, ``metal1-checks-b``), with the results below.

=============================== ========================================= =========================================
Check                           Rev A metal 1                             Rev B metal 1
=============================== ========================================= =========================================
clock check                     24 of 24 windows at each corner; reads    the same; reads start 0.438 to
                                start 0.232 to 0.686 ns before the        0.918 ns before the capture
                                capture registers at ss                   registers at ss
floorplan check (routed)        pass; 2 spares used, 8 of 8 ties for      pass; 2 spares used, 8 of 8 ties for
                                metal revision 1, chains 2280, 2280,      metal revision 1, chains 2425, 2425,
                                2280, 2277                                2425, 2422
placed-design check             pass                                      pass
scan shift (final netlist)      pass, 2,540 cycles                        pass, 2,685 cycles
equivalence to the patched RTL  EQUIVALENT                                EQUIVALENT
four-state check of the RTL     pass                                      pass
=============================== ========================================= =========================================

The floorplan check's chain tracer first lost chains 2 and 3 of rev B's
routed layouts, base and change alike, at a hold delay cell
(``clkdlybuf4s50_1``) and a ``bufinv_8``, which it did not follow; it was
written for the placed layout, where neither occurs. It now follows both.
Its utilization and band items are printed without a verdict on a routed
layout, since they judge the base's placement.

The checks were seen to fail on bad input:

* Equivalence on rev A's change with an added inversion of the next TRIGGER
  (``tests/cases/metal1_extra_inversion.changes``, ``make metal1-wrong``):
  ``Verdict: NOT-EQUIVALENT (exit 1)``.
* Equivalence on rev A's change with the multiplexer's inputs swapped, which
  leaves out the inversion of TRIGGERED
  (``tests/cases/metal1_missing_inversion.changes``):
  ``Verdict: INCONCLUSIVE (exit 2)``, "no relation between the registers was
  found". With the reset named in a copy of the job, the search used up its
  share at 829 s with the same verdict. The difference shows only after an
  arming over the bus and a triggering packet. The check fails, but gives no
  trace.
* The floorplan check on rev A's change with one used spare left out of
  the list and metal revision 0 expected: ``FAIL spare_ties`` (3 pins of
  ``spare_centre_c_mux2_1_0``) and ``FAIL metal_revision`` (7 of 8).

5. Bench
========

The ``first`` run and the model's FIRST pass on both revisions with the
change. Sign-off's ``bench``, ``coverage`` and ``mutants`` (same draw as the
bases) gave, on the RTL of each:

================ ============ ========== =========== ============== ================
Design           Bench runs   Lines      Branches    Mutants, all   Mutants, control
================ ============ ========== =========== ============== ================
rev A metal 1    12 of 12     100%       98.9%       28 of 30       19 of 20
rev B metal 1    12 of 12     100%       98.9%       28 of 30       19 of 20
================ ============ ========== =========== ============== ================

No mutant of the draw lies in the FIRST line. Copies of rev A's metal 1 RTL
with FIRST tied to 0, and without each of its three terms, each failed the
``first`` run (testbench README, section 4). The ``first`` run takes the place of
rev B's second ``arming`` run, since sign-off takes at most 12 runs.

6. Views
========

``make metal1`` writes each change's GDS, netlist, LEF, Liberty and SPEF for
each corner, and SDC for each mode, under ``build/metal1_a`` and
``build/metal1_b``. The SDC files equal the bases'. The LEF holds the same
pins and obstructions as the base's, with the supply pins first. The
netlist and GDS change. In the slow SPEF, 143 nets of rev A and 55 of rev B
differ from the base's by more than 0.1 fF, the tapped nets most (``_7746_``
+65.5 fF, ``net31754`` +38.6 fF) and the others by at most 4.3 fF. The
Liberty files keep the base's pins and arcs, with figures and table indexes
written anew.

7. Clean clone and release runs
===============================

``make signoff NUM_CORES=8`` on a clean clone of commit ``4a62916`` with an
empty HOME ran for 65 minutes and exited with 0, with the final DEFs of all
four layouts byte-identical to those above::

  SIGNOFF PASS trig: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS trig_revb: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS trig_metal1: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS trig_revb_metal1: 30 passed; not applicable: lock, rebuilt, levels, faults

``signoff run --release`` on both changed layouts at that commit::

  SIGNOFF PASS trig_metal1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS trig_revb_metal1: 31 passed; not applicable: rebuilt, levels, faults

8. Pictures of the changed regions
==================================

The pictures below were drawn from each change's final DEF by
``flow/region_image.tcl`` (``make metal1-region-images``). Only the SRAM outlines, the named cells and the
named nets are drawn. Standard cells and all other wiring are left out. The
named cells are filled red, and each net has the same colour in every
picture: ``metal1_triggered`` green, ``metal1_first`` yellow, the tapped
TRIGGERED net cyan and the tapped next-TRIGGER net magenta. A tapped net is
drawn whole, so its base wiring shows next to the new branch. The ruler in
the lower left corner gives its length in microns.

The table lists the pictures and the width of layout that each one covers.

======================== ======== ==============================================
Picture                  Width    Region
======================== ======== ==============================================
``r28_region_a.png``     864 um   rev A, from the spare buffer to
                                  ``decision[14]``
``r28_region_a2.png``    322 um   rev A, the tap on ``_7746_`` and the buffer
``r28_region_a3.png``    212 um   rev A, the multiplexer and both decision bits
``r28_region_b.png``     574 um   rev B, from the spare buffer to
                                  ``decision[14]``
``r28_region_b2.png``    194 um   rev B, the tap on ``net31754`` and the buffer
``r28_region_b3.png``    92 um    rev B, the multiplexer and both decision bits
======================== ======== ==============================================

.. image:: r28_region_a.png

In rev A, ``metal1_triggered`` leaves ``spare_centre_b_buf_4_0`` in column
B's centre channel. It climbs about 65 um north through the sequencer band
and comes back into column C's channel at the select input of
``spare_centre_c_mux2_1_0``. ``metal1_first`` runs 155 um east from the
multiplexer to ``u_sequencer.decision[14]$_DFF_P_``. Both tapped nets run
along the same channel.

.. image:: r28_region_a2.png

The branch of ``_7746_`` leaves the base wiring at the A1 input of
``u_sequencer._3553_``, about 15 um east of
``u_sequencer.triggered$_DFFE_PP_`` in the comparator band. It runs east along column B's centre channel to the
buffer's input, 260 um away, in 290 um of wire. This branch is the load that
raises the slew of ``triggered`` (section 3).

.. image:: r28_region_a3.png

``net30264`` is tapped at the top of its met2 stub over the D input of
``u_sequencer.decision[1]$_DFF_P_`` and reaches the multiplexer's A0 input in
10 um. ``metal1_triggered``
arrives at S from the west, and ``metal1_first`` leaves X for the D input of
``decision[14]``.

.. image:: r28_region_b.png

In rev B, ``spare_decision_buf_4_0`` stands in the sequencer band.
``metal1_triggered`` runs 530 um east along column C's centre channel to
``spare_output_mux2_1_0``, which stands beyond the column's east edge.
``metal1_first`` rises 46 um on met2 to ``decision[14]``. The magenta wiring
along the channel is the base route of ``net29291`` from its driver.

.. image:: r28_region_b2.png

``net31754`` is tapped at the end of its met3 wire over the scan input of
``u_sequencer.u_rule_table.current[34]$_DFF_P_``, the net's nearest pin. The branch steps down eastwards on met1 and met2 to the
buffer, 139 um away, in 151 um of wire. The ``triggered`` register, whose
buffer drives the net, stands about 20 um west of the tap.

.. image:: r28_region_b3.png

``net29291`` is tapped at its met3 via over the D input of ``decision[1]``
and reaches the multiplexer's A0 input in 10 um. ``metal1_first`` rises from X to
``decision[14]``, and ``metal1_triggered`` arrives at S from the west.

9. Not checked, and weaknesses
==============================

* Rev A's ``triggered`` output reaches 1.294 ns of slew at ss, 0.21 ns inside
  the limit, because the tap's branch is 260 um long. A spare buffer nearer
  the register would have cut the branch; the comparator cluster's was 190 um
  away.
* The estimates of section 12.7 missed the multiplexer's delay in rev A
  (1.10 against 0.45 ns) and the load of the tap on ``triggered``.
* Equivalence gives no answer, rather than a trace, on a wrong change whose
  effect needs an arming.
* The stage's filter of route faults trusts that a fault 2 um or more from
  new wiring lies between base shapes; sign-off's DRC of the whole GDS is
  what shows that none remains.
* The pictures draw each tapped net whole, so the new branch is told apart
  from the base wiring only by the text. Wires are drawn one pixel wide, which
  is 0.72 um in rev A's overview, so short stubs there are hard to see. A
  cell's name is placed from an estimate of its text width and can lie
  over wiring, as the buffer's name does in the second picture of rev A.
