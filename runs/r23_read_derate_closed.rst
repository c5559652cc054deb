.. ==============================================================================
.. r23_read_derate_closed.rst    Both revisions signed off with the read derate of 21.1
.. ==============================================================================

=================================================================
Run r23: the SRAM read derate of 21.1, both revisions signed off
=================================================================

Run r22 raised the late derate on the SRAM macro's cell delays from 15.3 to
21.1, the latest bit read right at ss with the macro's extracted layout
(run sram_layout), and took it back when rev A missed its own clock check by
4 ps and rev B missed sign-off's slew limit on one pin. This run traced both
misses on a rebuild with 21.1, fixed each in the flow, and signed both
revisions off with the larger derate.

1. Causes
=========

Both revisions were rebuilt from synthesis with the derate of 21.1 (the
constraint of commit ``8ed9ca9``). The rebuild repeated run r22's figures on
the ECO's own extraction.

* Rev A, clock check: SRAM 5's port 1 clock fell 0.294 ns (ECO extraction;
  0.304 ns on sign-off's in run r22) after its earliest capture register,
  against the 0.3 ns of the read margin (specification, section 4.2). The
  clock path to that pin ended in a buf_1 leaf (0.332 ns), an inv_1
  (0.169 ns) and an sdlclkp_1 (0.325 ns) at the slow corner. Synthesis had
  given every port clock a clkinv_2 and an sdlclkp_2; a read of the
  databases after each stage showed both sizes up to placement and the
  smaller cells from the tree stage on. The timing repair after the tree
  (``flow/cts_repair.tcl``) sizes all cells together, and made the two cells
  smaller: a later port clock gives the half-cycle SRAM input paths and the
  gate's enable more time. That is useful skew on a clock pin, which the
  specification does not give (section 9), and it ate into the read margin.
* Rev B, slew: ``u_regfile._12696_/D`` read 1.57 ns on the ECO's
  extraction (1.533 ns at sign-off in run r22) against the limit of 1.5 ns.
  The net runs 790 um from an inv_4 at (953, 600) um to its one load at
  (1566, 779) um, with 0.327 pF of wire. The ECO's log showed the miss
  before its own changes; the ECO repaired setup, hold and clock slew, but
  not data slew, so the routed wire's load was never repaired. The flow's
  last slew repair runs on global routes (``flow/route_antennas.tcl``,
  30% margin), whose estimate of this wire was not read.

2. Changes
==========

* ``flow/sram_clock_gates.tcl`` holds each port clock inverter and gate
  (dont-touch) when it places them beside the pin, before the tree. The tree
  step frees the inverter only to move its input one tree level up
  (``flow/cts_repair.tcl``), and the ECO's clock split frees a held load to
  move it to a split driver, or a held driver to upsize it, and holds it
  again (``flow/clock_split.tcl``).
* ``flow/timing_eco.tcl`` runs ``repair_design`` on the extracted routed
  layout, with the placement's slew and capacitance margins of 10%, before
  the setup repair.
* ``flow/config.mk``: the ECO's setup margin is 0.53 ns, from ``make
  eco-margin`` on this run's layouts (section 4).
* ``constraints/trig_common.sdc``: the late derate of 21.1, with its reason.
  The specification (section 4.2) and the integration notes (section 9)
  follow.

The first build with the held cells stopped, since a held instance cannot
be reconnected; the tree step and the clock split then got the
free-and-hold steps above. In the ECO, rev A's clock split moved two clock
nets' far halves, one of them with an SRAM port clock inverter among the
loads, and rev B's split one net. Setup and hold needed no repair in either
ECO.

The held cells changed both layouts from the tree on. In rev B's new
layout the long net of run r22 is still there, but the antenna repair on
the global routes put a repeater (``antload59``, an inv_4) beside its far
load, and the routed wire has 0.169 pF; its load pin reads 0.769 ns at the
slow corner on sign-off's parasitics. So ``repair_design`` in the ECO found
no slew, capacitance or fanout miss on either layout, and this run does not
show it mending one; on rev B it added one buffer against crosstalk on a
net into a set or reset pin or a block, a repair that no limit asks for
(tools/README.rst). The step stays, as the ECO's only data slew repair on
extracted wires.

The change of the ECO margin and the upsize step came after the layouts
below were signed off. Rebuilds with each (from the floorplan stage on;
rev B's ran synthesis again too) gave byte-identical final DEFs, since no path came within the margin and no
held driver was upsized.

3. Clock check and read paths
=============================

The clock check on sign-off's parasitics passed 24 of 24 windows on each
revision. The latest port clock against its capture registers:

=========== =================================== ===================
Revision    Worst window                        Run r22
=========== =================================== ===================
rev A       SRAM 5 port 1, slow, 0.024 ns       0.304 ns (miss)
rev B       SRAM 0 port 0, fast, -0.054 ns      not run
=========== =================================== ===================

With the derate of 21.1 the read paths keep room on sign-off's slow-corner
parasitics, read with OpenROAD's timer on the final DEFs:

=========== ================================ ================================
Revision    Port 1 (A to V), worst slack     Port 0 (read-back), worst slack
=========== ================================ ================================
rev A       +2.214 ns (clk1 to dout1 9.645)  +2.420 ns (clk0 to dout0 8.265)
rev B       +2.437 ns (clk1 to dout1 8.421)  +1.932 ns (clk0 to dout0 8.059)
=========== ================================ ================================

4. ECO margins (make eco-margin, final layouts)
===============================================

============ ========= ================================================
Revision     Margin    ECO slack less sign-off slack, min / median / max
============ ========= ================================================
rev A        setup     -0.355 / -0.117 / +0.530 ns, 1,375 endpoints
rev A        hold      -0.058 / +0.007 / +0.032 ns, 1,379 endpoints
rev B        setup     -0.338 / -0.093 / +0.125 ns, 1,365 endpoints
rev B        hold      -0.046 / +0.005 / +0.037 ns, 1,373 endpoints
============ ========= ================================================

Rev A's setup maximum is an SRAM read path (``u_combiner.events[25]``),
where the derate multiplies the two extractions' difference in the read
data's load; on any other path it is 0.236 ns. The setup margin went from
0.23 to 0.53 ns for that reason. The hold maxima lie inside the margin of
0.07 ns.

5. Results
==========

``signoff run --record`` on each revision (figures in runs/signoff.csv):

======================== ======================= =======================
Figure                   Rev A                   Rev B
======================== ======================= =======================
verdict                  SIGNOFF PASS            SIGNOFF PASS
setup, slow corner       +1.094 ns               +1.265 ns
hold, fast corner        +0.131 ns               +0.124 ns
shift setup, slow        +4.78 ns                +4.03 ns
port register skew       224 ps                  134 ps
clock slew, typical      124.6 ps                131.7 ps
worst data slew, slow    0.339 ns                0.356 ns
static drop              0.24% (4.26 mV)         0.23% (4.15 mV)
power, workload run      49.1 mW                 50.1 mW
cells, synthesized       27,495                  30,549
placed utilization       39.2%                   41.6%
DRC, router              0, 0                    0, 0
======================== ======================= =======================

The project's own checks passed on both layouts: clock check, placed-design
and frozen-floorplan check, floorplan and scan check, equivalence of the
placed netlist (eqcheck, exit 0), the four-state run and the scan shift
through four chains on the routed netlist (2,548 cycles rev A, 2,693 rev B).

Synthesis reads the constraints, so the derate changed both netlists: rev A
has 27,495 cells (27,367 in run r21) and rev B 30,549 (29,299).

6. Open
=======

* The derate covers the time of the bits that read right; the extracted
  layout's wrong bits at ss stay open in ``signoff/pending``
  (``sram-read-estimate``).

7. Clean checkout
=================

``make signoff NUM_CORES=8`` on a clean clone of commit ``4ec2917``, with an
empty HOME, built both revisions from synthesis and signed both off in 33
minutes::

   SIGNOFF PASS trig: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS trig_revb: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check has no lock to compare beside a clone. The project's own
checks passed there too (clock check, placed-design and frozen-floorplan
check, floorplan and scan check, equivalence, the four-state run and the
scan shift), and both final DEFs had the SHA-1 of the ones signed off in
section 5 (``2d1ae3a`` rev A, ``f3bae7d`` rev B).

8. Sign-off report excerpts
===========================

From the ``--record`` runs of section 5 (``report.json``, items abridged).
Rev A::

   setup/func/ss_100C_1v60   1.0938 ns, u_regfile.sram_select[0] to
                             u_combiner.g_sram[0].u_sram.u_port0_gate.u_icg/GATE
   hold/func/ff_n40C_1v95    0.13121 ns, u_stream_delay.stage[4][8] to stage[5][8]
   setup/shift/ss_100C_1v60  4.7826 ns, core_rst_n to u_cmp_bank.hits[19]
   slew/func/ss_100C_1v60    0 pins over; worst g_sram[3] addr0[6] 0.3392 ns (at most 1.5)
   clock slew, tt            124.6 ps (at most 150)
   ir drop/VDD               0.2365 % (at most 2), 4.26 mV
   antenna nets              0 nets break an antenna rule
   routing opens             0 of 33128 signal nets open
   drc deck                  ran 236 KLayout rules, 0 violations
   SIGNOFF PASS trig: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Rev B::

   setup/func/ss_100C_1v60   1.2651 ns, u_regfile.cfg_wdata[3] to
                             u_combiner.g_sram[2].u_sram.u_macro/din0[3]
   hold/func/ff_n40C_1v95    0.12395 ns, rx_data[3] to u_ingress.in_word[4]
   setup/shift/ss_100C_1v60  4.0277 ns, core_rst_n to u_cmp_bank.hits[9]
   slew/func/ss_100C_1v60    0 pins over; worst g_sram[1] addr1[9] 0.3558 ns (at most 1.5)
   clock slew, tt            131.65 ps (at most 150)
   ir drop/VDD               0.23061 % (at most 2), 4.15 mV
   antenna nets              0 nets break an antenna rule
   routing opens             0 of 35412 signal nets open
   drc deck                  ran 236 KLayout rules, 0 violations
   SIGNOFF PASS trig_revb: 30 passed; not applicable: rebuilt, levels, faults, record

9. Release runs
===============

``signoff run signoff/trig.toml --release`` and the same for
``signoff/trig_revb.toml`` were run on the layouts of section 5 at commit
``8037784``, each into a folder of its own::

   SIGNOFF PASS trig: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS trig_revb: 31 passed; not applicable: rebuilt, levels, faults

Both reports give ``release: true`` with nothing left not run; the record
check compared 21 figures with ``runs/signoff.csv`` and passed. This is
release 1.1.
