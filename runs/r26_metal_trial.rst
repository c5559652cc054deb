.. ==============================================================================
.. r26_metal_trial.rst    Trial metal-only change of rev A
.. ==============================================================================

=========================================================
Run r26: trial metal-only change, metal revision 1 of rev A
=========================================================

This run proves on a trial change that the flow can alter rev A's base of
run r25 with metal and vias alone. It re-ties REVISION [24] from 0 to 1 on
the routed base, in ``build/metal_trial``. It is a run record and is not
released; the released base keeps the metal revision at 0.

1. Change
=========

``eco/metal_trial.changes`` holds one line::

  retie u_regfile.u_metal_revision.g_bit[0].u_tie LO HI

``make metal-trial`` runs the stage of ``eco/metal.mk`` on rev A's final
database. The edit moves the net of the bit's tie from LO to HI, releases the
unused net that synthesis had left on HI, and checks that the cell count and
every cell's master, place, orientation and status are unchanged. The
changed net loses its wiring, and a session of its own, started from the
patched DEF, holds every other net as special wiring and routes the changed
net on met1 to met3 with antenna cures in metal alone. Only that net's
wiring is copied back into the patched DEF. The changed RTL
(``eco/metal_trial_rtl.patch``, ``METAL_REVISION = 8'h01``) is synthesized
for sign-off's equivalence, and every bench run is told
``+metal_revision=1``.

The stage's log lines are quoted below.

::

  [INFO FLW-0980] retie u_regfile.u_metal_revision.g_bit\[0\].u_tie LO HI: net u_regfile._04137_
  [INFO FLW-0982] 130137 cells unchanged, 1 nets unrouted for the metal ECO
  [INFO FLW-0983] 33265 nets held as special wiring, 809271 shapes
  [INFO DRT-0199]   Number of violations = 0.
  metal ECO: cells 130137 (unchanged), nets changed 1, new wiring on li1 mcon met1 via met2

The li1 in the last line is the contact's landing on the tie's HI pin,
within the cell's own li1 pin shape. A comparison of the base's and the
trial's final DEFs, by a Python script run by hand and not committed, found
33,265 of the base's 33,267 nets identical in text. The changed net differs,
and the released HI net is gone. The COMPONENTS, PINS, SPECIALNETS and VIAS
sections were identical.

2. Results
==========

``signoff run signoff/trig_metal_trial.toml --record`` on the trial of
commit ``4fbdfdb`` gave **SIGNOFF PASS**, with its frozen table against
rev A's final DEF of run r25. The frozen items and figures are quoted
below.

::

  PASS  frozen       8 of 8 items passed
        base_layers 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
        layer/via3 0 changes, layer/met4 0 changes, layer/via4 0 changes, layer/met5 0 changes
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 1
  SIGNOFF PASS trig_metal_trial: 30 passed; not applicable: rebuilt, levels, faults, record

The trial's other figures are those of its base within the route of one
net, as listed below.

================================= ================= =================
Figure                            Rev A base, r25   Trial
================================= ================= =================
setup, func, ss                   +1.108 ns         +1.108 ns
hold, ff                          +0.1149 ns        +0.1150 ns
wire length                       2,631,313 um      2,631,316 um
DRC, LVS, antennas                0, pass, pass     0, pass, pass
================================= ================= =================

``make trial-equiv``, the project's own check, proved the trial's netlist
(written from its final DEF) equivalent to the changed RTL::

  Verdict: EQUIVALENT (exit 0)

On a layout made by the same stage with the wrong bit re-tied
(``g_bit[1]``, REVISION [25]) the same check gave
``Verdict: NOT-EQUIVALENT (exit 1)``. The trial's layout also fails the
floorplan check's ``metal_revision`` item (``7 of 8 metal revision ties wired
to LO with HI open``), which holds the base to a metal revision of 0.

3. Misses on the way
====================

* The first edit refused the re-tie, because synthesis leaves the unused HI
  output on a net of its own. The edit now releases such a net when nothing
  else is on it.
* The stage was first developed on run r24's rev A, which has no spares,
  with a functional re-tie of another tie cell on a scratch copy. There the
  stock incremental route, with nothing held, also left every other net's
  wiring unchanged for one and for ten re-tied ties, so the hold of the
  other nets was not seen to be needed at this size. It stays as the
  guarantee that the specification asks for.
* A net into an SRAM pin, which lies on met4, cannot be changed by the
  stage, which stops on such a net.

4. Not checked
==============

* The ``connect`` and ``disconnect`` edits of spare cells were seen only to
  refuse bad input (an unknown command, a non-spare cell, a second driver),
  not to make a change on this base.
* Timing views, LEF and SPEF were not written for the trial.
