.. ==============================================================================
.. r33_view_modes.rst    Hand-off views with the test pins held
.. ==============================================================================

=====================================================================
Run r33: functional views with scan_en and scan_mode held at 0
=====================================================================

Every level's functional SDC (``views/trig_top_func.sdc``) and its slow,
typical and fast timing models were written with ``scan_en`` and
``scan_mode`` free, although the functional mode holds both at 0 (integration
notes, section 8) and sign-off times it so. This run mends the view writers,
writes the views of all six levels again on unchanged layouts, runs the
whole sign-off on a clean clone, and reads each level's half-cycle paths for
the duty-cycle limits of the integration notes.

1. Cause and mend
=================

``constraints/trig_func.sdc`` applies ``set_case_analysis 0`` to both test
pins only where ``SIGNOFF_MODE`` is set, because the layout flow leaves them
free so that shift paths are repaired for hold as well. The sign-off command
sets the variable, and ``flow/routed_timing.tcl`` set it in its own lines.
``flow/write_mode_sdc.tcl`` and ``flow/write_timing_views.tcl``, which write
the views of every level from the Makefile's view rules and from
``eco/metal1.mk``, did not, so the written SDC held no case analysis and each
timing model was characterized with both pins free. The paths through
``trig_reset_sync``'s ``scan_mode`` bypass then gave ``core_rst_n`` setup
arcs to core_clk and hclk that the functional mode does not have.

All three scripts now source a mode's constraints through
``flow/mode_sdc.tcl``, which names the mode from the file (``trig_func.sdc``
gives ``func``) as sign-off does. The constraints, the layout flow and the
shift SDC, which holds both pins at 1 in any case, are unchanged. The view
rules depend on the new file, so ``make`` wrote the views of every level
again and ran no layout stage.

2. Views before and after
=========================

The views before the mend were written by this session's build of commit
``7552041`` and those after it by the build of ``2d89a0d``, both on the same
layouts. The functional SDC of every level gained exactly two lines::

   set_case_analysis 0 [get_ports {scan_en}]
   set_case_analysis 0 [get_ports {scan_mode}]

where before it held no ``set_case_analysis``. The shift SDC of every level
is byte-identical before and after, with ``set_case_analysis 1`` on both
pins. The timing models changed as listed below, for the slow model (ss
1.60 V 100 C, max RC). The typical and fast models of every level lost the
same arcs, and the largest value of ``core_rst_n``'s setup table fell in
each. A ``core_rst_n`` setup figure is the largest value of its table.

================= =============== =============== ==================== ==================
Level             Arcs of         Arcs of         core_rst_n setup to  core_rst_n setup
                  scan_mode       scan_en         core_clk, slow       to hclk, slow
================= =============== =============== ==================== ==================
rev A             4 / 0           6 / 0           7.559 / -1.161 ns    4.835 ns / none
rev B             4 / 0           6 / 0           6.355 / -2.178 ns    1.706 ns / none
rev A metal 1     4 / 0           6 / 0           7.552 / -1.165 ns    4.834 ns / none
rev B metal 1     4 / 0           6 / 0           6.356 / -2.177 ns    1.708 ns / none
compact           4 / 0           6 / 0           6.358 / -1.478 ns    3.640 ns / none
memory            4 / 0           6 / 0           6.418 / -2.266 ns    1.935 ns / none
================= =============== =============== ==================== ==================

Each pair is before / after. The arcs of ``scan_mode`` before were setup and
hold to the rising edges of core_clk and hclk, and those of ``scan_en``
also setup and hold to core_clk's falling edge (the SRAM port clock gates).
Every model went from 442 timing groups to 431: the ten arcs of the test
pins and ``core_rst_n``'s arc to hclk. Every value of every other timing
group was compared, by a short script run for this record and not kept.
None changed in the slow and typical models, and in the fast models only
core_clk's minimum period moved, by at most 2.7 ps (rev A and rev A metal 1,
4.154 to 4.151 ns). The SPEF files were written again by the same commands
and were not compared.

``make view-modes`` (``scripts/view_modes.py``) prints these lines for every
level and fails where a functional SDC does not hold both pins at 0, a
shift SDC at 1, or a model times either pin. On the views before the mend it
failed on all six levels::

   trig:
     func SDC: (no set_case_analysis)
     FAIL func SDC does not hold scan_en and scan_mode at 0
     shift SDC: set_case_analysis 1 [get_ports {scan_en}]
     shift SDC: set_case_analysis 1 [get_ports {scan_mode}]
     slow Liberty: 10 arcs of scan_en and scan_mode
       scan_en from core_clk: hold_rising
       ...
       scan_mode from hclk: setup_rising
     FAIL slow Liberty times the test pins, which the functional mode holds at 0
   ...
   VIEW MODES FAIL

and on the views after it, it passes::

   trig:
     func SDC: set_case_analysis 0 [get_ports {scan_en}]
     func SDC: set_case_analysis 0 [get_ports {scan_mode}]
     shift SDC: set_case_analysis 1 [get_ports {scan_en}]
     shift SDC: set_case_analysis 1 [get_ports {scan_mode}]
     slow Liberty: 0 arcs of scan_en and scan_mode
     typical Liberty: 0 arcs of scan_en and scan_mode
     fast Liberty: 0 arcs of scan_en and scan_mode
   ...
   VIEW MODES PASS

``make signoff`` now ends with it.

3. Layouts and sign-off
=======================

``make signoff NUM_CORES=8`` ran on a clean clone of commit ``2d89a0d``
(the mend, ``make view-modes`` and ``make timing-phases``), with an empty
HOME, and exited with 0 after 10,476 s (2 h 55 min). It built all six levels
from synthesis, wrote their views, ran the whole sign-off and every own
check on each, and ended with ``make view-modes``::

   SIGNOFF PASS trig: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS trig_revb: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS trig_metal1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS trig_revb_metal1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS trig_compact: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS trig_sram32: 30 passed; not applicable: lock, rebuilt, levels, faults
   VIEW MODES PASS

Each final DEF is byte-identical to the recorded one, as listed below with
sign-off's figures. Sign-off reads no view, so its figures are those of the
earlier runs on the same layouts. The compact and memory derivatives' setup
reads 0 because their configuration latches borrow (their edge-triggered
setup is +0.557 and +0.704 ns, section 4).

================= =========== ================== ========== ========== ===========
Level             Layout run  Final DEF SHA-256  Setup, ss  Hold, ff   Power
================= =========== ================== ========== ========== ===========
rev A             r25         ``fe7cc3a7...``    +1.108 ns  +0.115 ns  49.910 mW
rev B             r27         ``a79a36ac...``    +0.625 ns  +0.085 ns  50.084 mW
rev A metal 1     r28         ``bb8b1928...``    +1.110 ns  +0.115 ns  49.912 mW
rev B metal 1     r28         ``7bc38b3a...``    +0.625 ns  +0.085 ns  50.085 mW
compact           r30         ``4a4c9323...``    0          +0.135 ns  49.201 mW
memory            r32         ``9cb63132...``    0          +0.051 ns  50.444 mW
================= =========== ================== ========== ========== ===========

Every own check passed on every level: the clock check at ss and ff, the
placed-design and floorplan checks, equivalence (proven equivalent),
the four-state run, the scan shift through four chains, the routed
utilization, and the derivatives' and metal revisions' own checks (latch
benches, macro model check and read-pin loads among them).

4. Half-cycle paths
===================

``make timing-phases`` (``flow/phase_slack.tcl``) read each level's
half-cycle paths at ss on the parasitics of its sign-off above. A path
launched at core_clk's rising edge and captured at its falling edge or at an
SRAM port clock has the high phase, and one launched at the falling edge or
by a port clock and captured at a rising edge has the low phase. Sign-off
times a 50% clock, so each phase may shrink from 6.667 ns by its paths'
worst slack. Latch checks show no slack while the latch borrows and are left
to ``make timing-latches`` and ``make sram32-timing``, whose least
closing-edge margins were 1.850 ns (compact derivative) and 2.094 ns (memory
derivative) on the same parasitics. ::

   high phase trig: worst slack 1.108 ns, from u_regfile.sram_select[4]$_SDFF_PP0_/Q to u_combiner.g_sram[4].u_sram.u_port0_clock.u_flop/D, phase at least 5.559 ns
   low phase trig: worst slack 2.618 ns, from u_combiner.g_sram[3].u_sram.u_macro/dout1[4] to u_sequencer.counter_clear_q[2]$_DFF_P_/D, phase at least 4.049 ns
   high phase trig_compact: worst slack 0.557 ns, from u_combiner.port0_read_wait[0]$_DFF_P_/Q to u_combiner.g_sram[0].u_sram.u_port0_clock.u_flop/D, phase at least 6.110 ns
   low phase trig_sram32: worst slack 1.861 ns, from u_combiner.g_sram[1].u_sram.u_macro/dout1[25] to u_sequencer.counter_clear_q[3]$_DFF_P_/D, phase at least 4.806 ns

The limits below, rounded up to 10 ps, are those of the integration notes,
section 5.1.

================= ================ ================ =========== ===========
Level             High-phase slack Low-phase slack  High phase  Low phase
                                                    at least    at least
================= ================ ================ =========== ===========
rev A             +1.108 ns        +2.618 ns        5.56 ns     4.05 ns
rev B             +0.808 ns        +1.993 ns        5.86 ns     4.68 ns
rev A metal 1     +1.110 ns        +2.247 ns        5.56 ns     4.42 ns
rev B metal 1     +0.808 ns        +1.993 ns        5.86 ns     4.68 ns
compact           +0.557 ns        +2.334 ns        6.11 ns     4.34 ns
memory            +1.140 ns        +1.861 ns        5.53 ns     4.81 ns
================= ================ ================ =========== ===========

The notes had given every level a high phase of 5.9 ns, from rev B's 0.808
ns, and a low phase of 4.9 ns, from rev A's read paths of run r24 (1.765 ns).
The compact derivative's worst half-cycle path needs 6.11 ns, so at 5.9 ns
it would have missed by 0.21 ns, which no sign-off run could show. In rev A
metal revision 1 the low phase binds on the read into FIRST (+2.247 ns, the
change's new path). The memory derivative's worst edge-triggered path
(+0.704 ns, ``u_regfile.cfg_addr[9]`` to ``u_regfile.rdata[19]``) runs from
rising edge to rising edge and binds neither phase.

The first version of the script counted latch checks and gave the compact
derivative a high-phase slack of 0 (a borrowing latch); they are now
skipped.

5. Not run and weaknesses
=========================

* The duty-cycle limits rest on timing at ss alone, with the SRAM read
  charged by the derate of each level's constraints (an estimate). A duty
  cycle other than 50% was not timed, and the tree's own distortion of the
  duty cycle enters only as the timer propagates it.
* No chip-level timing was run on the views. The mend is shown by the
  written SDCs and the models' arcs (section 2).
* The SPEF files were not compared before and after the mend.
* The layout flow still times both test pins free, by design, and the view
  writers and sign-off hold them. A new script that sources a mode's
  constraints without ``flow/mode_sdc.tcl`` would time the functional mode
  with the pins free again. ``make view-modes`` catches that in the views,
  not in other reports.
