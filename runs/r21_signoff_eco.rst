.. ==============================================================================
.. r21_signoff_eco.rst    Clock slew and shift hold closed in the routed ECO
.. ==============================================================================

==========================================================
Run r21: clock slew and shift hold closed, both signed off
==========================================================

1. Causes
=========

Run r20 left one miss in each revision.

* Rev A, clock slew at the typical corner, 153.4 ps against 150 ps. The
  32 flops of one configuration word's clock gate lay over 250 um, fed by one
  buf_16 that the tree builder had put behind the gate. The wire made the
  slew, so a larger driver could not cure it.
* Rev B, shift-mode hold, -0.004 ns on three paths from the bridge's held
  payload (hclk) to the register file (core_clk) at the fast corner. Function
  mode has no hold check between the two clocks, since their crossings go
  through synchronizers, and every repair of the flow timed function mode. In
  shift both clocks come from the tester in phase, and sign-off checks hold
  on those paths. Taking function mode's two hold exceptions off gave the
  same slack, -0.00406 ns on the same endpoint, in function timing on
  sign-off's parasitics.

2. Changes
==========

* ``flow/crossing_hold.tcl`` takes off the hold exceptions between core_clk
  and hclk for repair. The tree stage's repair (``flow/cts_repair.tcl``) and
  the routed ECO source it, so both repair the crossings' hold as shift
  times it.
* ``flow/clock_split.tcl``, a step of the routed ECO: every clock net whose
  loads read more than 145 ps at the typical corner, on the ECO's own
  extraction, is mended. A net with one load gets the next size of its
  driver, and a net with more loads gets a second driver of the same cell
  for the half of its loads that lies farther along its longer side. A first
  version upsized multi-load drivers too, and a buf_12 leaf that fed 12
  clock gates and a buffer 190 um away went from 156.6 to only 152.3 ps, so
  such nets are split.
* The ECO loads the typical corner as well, and repairs hold to 0.07 ns at
  the fast corner with the crossings timed. Both repairs now move no
  unchanged cell, and hold repair pads no end that meets the margin (the
  router's options for this are in the tools' make include). Without that
  the hold repair padded 96 ends that met the margin, and in doing so
  resized a clock tree buffer, which the ECO's own check refused.
* ``make eco-margin`` compares hold at the fast corner as well as setup.
* Synthesis and layout run on 8 threads whatever ``NUM_CORES`` is.

The tree stage's change rebuilt both layouts from the tree on. In the ECO,
rev A's step mended six clock nets (five split, one SRAM port clock gate from
sdlclkp_1 to sdlclkp_2) and rev B's three (split). The ECO's own extraction
read the worst clock slew at the typical corner at 144.7 ps (rev A) and
144.3 ps (rev B) after the ECO, against 156.6 and 199.5 ps before it.

A second full build (``make all``) from the committed scripts gave final DEFs
and synthesized netlists with the same SHA-1 as the first, for both
revisions. So did a third, after the ECO's repair options had moved from the
script into the tools' make include.

3. ECO margins (make eco-margin, final layouts)
===============================================

============ ========= ================================================
Revision     Margin    ECO slack less sign-off slack, min / median / max
============ ========= ================================================
rev A        setup     -0.388 / -0.017 / +0.195 ns, 1,370 endpoints
rev A        hold      -0.074 / -0.001 / +0.036 ns, 1,352 endpoints
rev B        setup     -0.405 / -0.071 / +0.217 ns, 1,350 endpoints
rev B        hold      -0.042 / +0.004 / +0.043 ns, 1,354 endpoints
============ ========= ================================================

Both maxima lie inside the margins that the ECO aims for, 0.23 ns for setup
and 0.07 ns for hold.

4. Results
==========

Both revisions were signed off on the layouts of commit ``22b4ef1`` (the
same at ``c5abb06``, which changes only CI) with
``--record``, which wrote ``runs/signoff.csv``. The lines below are quoted
from the two runs.

::

   rev A  PASS  slack        48 of 48 items passed
   rev A  PASS  clocks       16 of 16 items passed
   rev A  SIGNOFF PASS trig: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   rev B  PASS  frozen       3 of 3 items passed
   rev B  PASS  slack        48 of 48 items passed
   rev B  PASS  clocks       16 of 16 items passed
   rev B  SIGNOFF PASS trig_revb: 30 passed; not applicable: rebuilt, levels, faults, record

The figures are listed below.

=============================== ================= =================
Figure                          Rev A             Rev B
=============================== ================= =================
setup, func ss                  +0.762 ns         +0.878 ns
hold, func ff / shift ff        +0.113 / +0.113   +0.093 / +0.093
setup, shift ss                 +4.62 ns          +5.42 ns
clock slew, typical             136.3 ps          134.9 ps
port register skew, ss          142 ps            223 ps
static drop                     0.21%             0.23%
power                           49.5 mW           49.3 mW
cells, synthesis                27,367            29,299
DRC                             0                 0
=============================== ================= =================

The project's own checks passed on both layouts: clock check (24 of 24 port
clock windows each), placed-design and frozen-floorplan check, floorplan and
scan check (39.2% and 41.7% placed), equivalence (EQUIVALENT), scan shift
(2,548 and 2,693 cycles) and the four-state run.

5. Clean checkout and release runs
==================================

``make signoff NUM_CORES=8`` on a clean clone of commit ``1b2810f``, with an
empty HOME, built both revisions from synthesis and signed both off in 39
minutes::

   SIGNOFF PASS trig: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS trig_revb: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check has no lock to compare beside a clone. The project's own
checks passed there too, and both final DEFs had the SHA-1 of the ones
signed off above.

``signoff run signoff/trig.toml --release`` and the same for
``signoff/trig_revb.toml`` were first run on the same layouts at commit
``c5abb06``, each into a folder of its own:

::

   SIGNOFF PASS trig: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS trig_revb: 31 passed; not applicable: rebuilt, levels, faults

Both reports give ``release: true`` with nothing left not run. The record
check compared 21 figures with ``runs/signoff.csv`` and passed. After rev B's
bench gained the case of section 6, rev B was signed off again with
``--record`` on commit ``492ef4e`` (SIGNOFF PASS, 30 passed, figures
unchanged), and both release runs were repeated there:

::

   SIGNOFF PASS trig: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS trig_revb: 31 passed; not applicable: rebuilt, levels, faults

Both again give ``release: true`` with nothing left not run.

6. Rev B mutants, second draw
=============================

Rev B's mutants had been drawn with the default seed only. The draw of
``--seed 2`` (``signoff run signoff/trig_revb.toml --only mutants --seed 2``)
on the bench of commit ``1b2810f`` caught 26 of 30 (1 more proved
equivalent) and 19 of 20 in control logic, with the survivors below.

====== ============================================================== ==========================
Draw   Mutant                                                         Outcome
====== ============================================================== ==========================
4      ``~header_present[b]`` stuck at 0 in counted comparator 0      caught by the new case
104    lane 2 of the EOP word taken into the window                   caught by the new case
       (``old_member[2]`` stuck at 1 in ``position_write``)
14     the request synchronizer's first stage never reset             equivalent (r15, 3.4)
16     SRAM 5 port 1 clock inverter's input inverted                  SRAM model (r15, 3.5)
19     SRAM 5 port 0 park pulse removed (``port0_park[5]`` at 0)      SRAM model (r15, 3.6)
====== ============================================================== ==========================

Survivors 4 and 104 take an absent byte of the window as present. The bench
drove random data into the lanes after an EOP and programmed random values,
so such a byte never matched. A directed case of the ``counted`` run now
masks the first absent header byte of packets of 12 to 19 bytes with value
0, with the lanes after the EOP zeroed, and expects no hit, as the interface
specification, section 3.4, requires. On commit ``492ef4e`` the draw of
``--seed 2`` then caught 27 of 30 (1 proved equivalent) and 20 of 20 in
control logic, each of the two by the new case::

   BENCH FAIL at 115017.125 ns: absent byte 12: slot 34 hit 2 times, at packets 3 6, expected 0 times with TARGET 0
   BENCH FAIL at 124883.545 ns: absent byte 14: slot 34 hit 3 times, at packets 2 4 6, expected 0 times with TARGET 0

The default draw on the same commit caught 28 of 30 and 19 of 20 (1 proved
equivalent), with survivors 14 (a clock gate's clock inverted), 18 (``csb0``
of SRAM 2 held low) and 91 (a stuck term in the bridge's idle), the same
changes as rev A's survivors argued in run r15.

Survivors 14, 16 and 19 are the same changes as rev A's survivors 13, 15
and 18 of the second draw in run r15, on the same logic, so the arguments of
run r15, sections 3.4 to 3.6, hold for them: the request synchronizer's first
stage is 0 when the core leaves any reset of legal length, and the two SRAM
port changes are invisible in the kit's SRAM model (the lost park pulse is
caught by the assertion ``port0_parked``, which the mutant check does not
run). The counted comparators add no survivor of their own after the new
case.

7. Open
=======

The SRAM read estimate stays open (``signoff/pending``): with lumped array
wiring the macro returns the previous word at ss on both ports and at tt on
port 1 (run sram_port_clock). Run sram_port_clock_ff settled the ff corner,
where every read is right.
