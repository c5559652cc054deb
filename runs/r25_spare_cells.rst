.. ==============================================================================
.. r25_spare_cells.rst    Both revisions with spare cells and metal revision
.. ==============================================================================

======================================================================
Run r25: spare cells and a metal revision field in both base layouts
======================================================================

Release 1.2 had neither spare cells nor a register field that metal alone can
change. This run rebuilt both revisions from synthesis in the frozen outline
and pins with the spares and the metal revision field of the specification's
section 12, and signed them off.

1. Changes
==========

* RTL (after freeze; reason: no spare cells and no metal revision field in
  release 1.2): REVISION [31:24] comes from eight ``conb_1`` ties in
  ``trig_metal_revision``, wired to LO, under ``METAL_REVISION = 0``.
  Synthesis keeps the ties, and the floorplan holds them from its tie repair.
* Flow: ``flow/spare_cells.tcl`` inserts 33 clusters (399 cells,
  2,905.2 um2) after the scan chains are stitched, ties them and holds the
  gates, ties and tie nets dont_touch. The spare flops are clocked from
  core_clk before the tree, held in reset, and kept off the chains.
* Checks: the floorplan check counts the clusters and kinds, checks every
  spare pin's tie and holds each register to 250 um, along x and y, from the
  nearest spare flop. The scan checks leave spares out.
* Rev B is placed at a density of 0.62 (section 2).
* The routed ECO gets a second round of slew and load repair when its route
  leaves misses (section 2).
* Bench: ``+metal_revision=N`` gives the expected REVISION [31:24]. A read's
  earliest core edge now also waits for the previous handshake (testbench
  README, section 2).

2. Misses on the way
====================

* The insertion stage first stopped on its own 250 um bound, at 256.9 um
  for ``u_regfile.rdata[14]``. That register stood over SRAM 2 in the global
  placement, which legalization moves off. The stage now only reports the
  figure there (305.1 um), and the placed-layout check holds the bound
  (231.0 um on the first placed layout).
* The spare cells' supplies were unconnected in the first placed layout
  (placed-design check, 1,644 misses), and the rev B floorplan abstract
  stopped on the metal revision's dont_touch nets (ODB-0372). The insertion
  now runs ``global_connect``, and the abstract clears dont_touch on nets.
* The named clusters stood at the centre of their units' registers. The
  register file's registers centre over column B and the output register's
  spread from 575 to 2,252 um, so both clusters were legalized into column
  B's channel mouth. They now stand clear of the columns (specification,
  section 12.3).
* Rev B's comparator band came to 60.4% of its rows at a placement density
  of 0.60, above both that target and the band limit of 60%. Global
  placement spilled cells towards the SRAM edges, 13.1% of the die was over
  the global route's capacity (tightest 150% at 1,104, 221 um, beside SRAM
  2's port 1 pins), and the routed ECO, which had to mend setup from
  +0.198 ns and 39 slew misses, changed 776 cells and stopped with 251
  violations. At 0.62 the band held 59.6%, 7.7% of the die was over, and
  the base route closed.
* In that layout the ECO's route moved unchanged nets to make way and left
  eight loads of one net at 2.37 ns of slew. Sign-off failed it
  (``slew/func/ss_100C_1v60: 9 pins over; worst u_sequencer._2136_/A1
  2.456 ns``, and 559.6 fF on one buffer). The ECO now repairs such misses in
  a second round.

3. Results
==========

``signoff run --record`` on the layouts of commit ``4fbdfdb`` gave **SIGNOFF
PASS** for both revisions. The figures are listed below against run r24.

==================================== ================= ================= ================= =================
Figure                               Rev A, r24        Rev A, r25        Rev B, r24        Rev B, r25
==================================== ================= ================= ================= =================
setup, func, ss                      +0.833 ns         +1.108 ns         +0.899 ns         +0.977 ns
hold, ff, func and shift             +0.109 ns         +0.115 ns         +0.134 ns         +0.079 ns
setup, shift, ss                     +4.09 ns          +3.84 ns          +4.54 ns          +4.15 ns
port register skew, ss               126 ps            213 ps            178 ps            115 ps
clock slew, typical                  113.1 ps          143.2 ps          111.0 ps          117.0 ps
static drop, VDD                     0.21%             0.23% (4.2 mV)    0.23%             0.24% (4.3 mV)
power, workload run                  48.7 mW           49.9 mW           49.8 mW           49.7 mW
synthesized cells                    27,528            27,790            30,739            29,889
utilization, placed / routed         39.2% / 41.6%     39.5% / 41.6%     41.6% / 44.5%     41.9% / 44.6%
comparator band, placed              not recorded      55.3%             59.4%             59.5%
farthest register from a spare flop  --                230.3 um          --                228.8 um
mutants, all / control               28/30, 19/20      28/30, 19/20      28/30, 19/20      28/30, 19/20
coverage, lines / branches           100% / 98.9%      100% / 98.9%      100% / 98.9%      100% / 98.9%
DRC, LVS, antennas                   0, pass, pass     0, pass, pass     0, pass, pass     0, pass, pass
==================================== ================= ================= ================= =================

Every layout was rebuilt from synthesis, so the figures move by more than a
repeat run does (repeat runs at a fixed thread count give byte-identical
DEFs; rev A's final DEF of this run was rebuilt from the floorplan once more
with the same SHA-256, ``fe7cc3a7...``). The moves have these causes.

* Synthesis rebuilt the register read mux, which now takes the eight metal
  revision bits, and drew rev B's netlist with 850 fewer cells and
  3,427 um2 less area. Rev A's worst setup path is no longer the read mux
  (+0.833 ns in r24) but the port 0 select to its port clock flop, a half
  cycle path, at +1.108 ns.
* The spare flops are 33 lone sinks at the cluster points, which the tree
  builder reaches with long leaf nets. The routed ECO's clock step split 7
  such nets on rev A and 3 on rev B over 145 ps, and rev A's worst clock pin
  now reads 143.2 ps. The port registers' skew on rev A rose to 213 ps of
  the 300 ps that the budgets allow, with ``u_egress.tx_k[3]`` 0.213 ns
  after the mean.
* Rev B's hold is bound by the input ``scan_in[3]`` into a scan data pin,
  +0.079 ns, where r24 had +0.134 ns on ``rx_valid``.

The spare set is 33 clusters, 399 cells and 2,905.2 um2 on both revisions:
66 each of inv_2, nand2_1 and nor2_1, 33 each of a21oi_1, o21ai_1, mux2_1,
buf_4, sdfrtp_1 and conb_1, and 3 sdlclkp_1 in the clusters ``decision``,
``output`` and ``registers``. Each cluster holds all its kinds (floorplan
check, ``spare_clusters``). The routed utilization kept rev A at 41.6% and
rev B at 44.6%, within the outline's 42% and about 45%. The lines below are
quoted from the two runs.

::

  SIGNOFF PASS trig: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS trig_revb: 30 passed; not applicable: rebuilt, levels, faults, record
  pass spare_reach              farthest register 230.3 um from a spare flop (u_ahb_slave.host_addr\[13\]$_DFFE_PP_), bound 250 um
  pass spare_reach              farthest register 228.8 um from a spare flop (u_ahb_slave.host_addr\[9\]$_DFFE_PP_), bound 250 um

``make signoff NUM_CORES=8`` on a clean clone of commit ``7333513``, with an
empty HOME, rebuilt both revisions and the trial in 54 minutes. Its final
DEFs equal those above byte for byte (SHA-256 ``fe7cc3a7...`` for rev A and
``19e72f54...`` for rev B), all three sign-off runs passed with the record
check, and the own checks gave the results of section 4.

``signoff run --release`` on both revisions in that clone gave SIGNOFF PASS
with ``release: true`` and nothing left not run, and CI (``.ci/run``) passed
on a clean clone of ``7333513`` with an empty HOME in about 6 minutes.
Release 1.3 is commit ``7333513``.

4. Own checks
=============

On rev A every own check passes: the clock check (24 of 24 windows at each
corner), placed-design check, floorplan, scan and spare check, equivalence
of the placed netlist with the spares in it, scan shift through four chains
(2,540 cycles), the four-state run and the utilization.

On rev B every own check passes but the clock check, which misses two of
the 24 windows at ss::

  FAIL sram [2]/clk1 slow read   read starts 0.371 ns after the earliest capture register's edge, limits -1.0 and 0.3
  FAIL sram [3]/clk1 slow read   read starts 0.387 ns after the earliest capture register's edge, limits -1.0 and 0.3

The tree builder made rev B's leaf drivers clock inverters (``clkinv_16``),
whose inverting partner stands three levels up (an ``inv_2``), where rev A's
are buffers. The flow moves each port clock inverter onto the net that feeds
its leaf buffer, one level up, and cannot do that across a leaf inverter
without inverting the port clock, so on rev B the port clocks hang at leaf
level and fall later. Sign-off times these reads itself and passes them. The
miss stands in ``signoff/pending`` as ``clock-check``. A version of the flow
that climbs an inverter pair was tried and found no pair to climb; it was
taken back.

The new checks were each seen to fail on a bad input:

================================================ =================================================================
Bad input                                        Result
================================================ =================================================================
placed rev A, ``SPARE_REACH=100``                ``FAIL spare_reach  farthest register 231.0 um ..., bound 100 um``
placed rev A with one spare renamed and one      ``FAIL spare_clusters ... incomplete: west_1`` and ``FAIL
spare input cut (DEF edited by ``sed``)          spare_ties 1 spare pins not tied ..., spare_east_2_inv_2_1/A first``
the trial's layout (run r26)                     ``FAIL metal_revision  7 of 8 metal revision ties wired to LO ...``
================================================ =================================================================

5. Open items of release 1.2
============================

* Hold window of the clock check: ``tests/cases/plant_hold_window.tcl``
  feeds the first capture register of SRAM 0's port 0 (``u_regfile.rdata[0]``)
  through 20 ``clkdlybuf4s50_1`` cells on run r24's rev A tree database. The
  read-back registers capture port 0 of all six SRAMs, so every port 0 hold
  item failed at both corners (gaps -9.27 to -9.16 ns at ss, 0.30 to
  0.38 ns at ff, limit 1.0), while every read item and every port 1 item
  passed with the unplanted values. The unplanted database passed 48 of 48.
  With 16 cells the fast corner still passed (gaps 1.55 to 1.63 ns).
* Register-read window: the bench now also bounds a read's earliest core
  edge by the previous handshake, which narrows the window from up to 8
  values to at most 5. The exact edge is not checked, because the
  specification leaves the core edge of a read free (testbench README,
  section 2.2, lists the items).
* The floorplan script's comment on the column channels now names the port
  clock cells, read buffers, lookup select and stream delay stages.
* Rev B's slew repair in run r24: on rev B's routed layout before that ECO,
  sign-off's timing (``--only timing``, on a configuration that named that
  DEF) failed ``slew/func/ss_100C_1v60: 10 pins over; worst
  u_regfile._07495_/A1 1.555 ns (at most 1.5)``, on the same ten loads of
  ``u_regfile._00095_`` that the ECO's own extraction read at up to
  1.549 ns. Sign-off would have seen the miss. Only the timing groups ran
  on that layout.

6. Not checked
==============

* The spare cells' function is not tested before a change uses them, and
  the spare flops are on no scan chain.
* Rev B's clock check misses two windows at ss (section 4).
