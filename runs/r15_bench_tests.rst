.. ==============================================================================
.. r15_bench_tests.rst    Register reads, saturation, limits and rev B bench
.. ==============================================================================

=====================================================
Run r15: register reads, saturation, mutant survivors
=====================================================

1. Changes
==========

The register-read check of the top-level testbench accepted any value held
during a transfer. It now accepts only the values held just before the core
edges that can perform the transfer, which follow from the bridge (Sabang-TRIG
specification, sections 5.3 and 6.2), and a CTRL write may take effect only at
one of those edges. A new run, ``limits``, takes the timers past their limits
while armed and disarmed and the counters to their limits, and re-arms. The
unit testbench ``trig_sequencer_tb`` (``make unit-sequencer``) presets
counters and timers near 0xFFFF_FFFF and checks saturation, expiry and arming
at every edge, since 2^32 events cannot be simulated in the top-level bench.
The runs and the checks are described in the Sabang-TRIG testbenches, sections
1 to 4.

2. Results
==========

The figures of the runs, on the RTL of commit ``fb6ea79`` with the sign-off
command's function group, are listed below.

=============================== ============================= =========================
Item                            Before (r13)                  After
=============================== ============================= =========================
bench runs                      10, 6.11 s                    11, 6.58 s
words per cycle, cycles per     1.000, 3.000, 14              1.000, 3.000, 14 (5,290
decision, latency                                             words)
mutants, default draw           29/30, control 19/20          28/30, control 19/20 and
                                                              1 proved equivalent
mutants, ``--seed 2``           not recorded                  27/30 and 1 proved
                                                              equivalent, control 20/20
coverage                        100% lines, 98.9% branches    100% lines (492/492),
                                                              98.864% branches (174/176)
unit testbench                  none                          UNIT PASS, 1,582 checks
=============================== ============================= =========================

The two branches not reached are the ``scan_mode`` bypass of the reset
synchronizer, which the function bench never takes. Each new check failed once
on a copy of the RTL with one change, as listed in the Sabang-TRIG
testbenches, section 4.

The read window is still wider than the RTL's bridge needs. A read of a
running timer allows up to eight values, so a read-back one or two edges early
or late is not caught. The unit testbench runs only in the team simulator and
neither CI nor the sign-off command runs it.

3. Surviving mutants
====================


The mutant check of the sign-off command, run on the RTL of commit
``fb6ea79`` with the default draw and with ``--seed 2``, leaves the survivors
below. Each is argued below to change no output at any core_clk or hclk edge
under inputs that the interface specification allows, with the SRAM's own
simulation model. No test can therefore catch it.

====== ========================================================== ========================
Draw   Mutant                                                     Outcome
====== ========================================================== ========================
1, 11  clock of MASK_CMP 14 VALUE dword 0 inverted at its gate    equivalent (3.1)
1, 17  ``csb0`` of SRAM 2 held low                                equivalent in the model
                                                                  (3.2)
1, 91  ``~request`` stuck at 0 in the bridge's idle term          equivalent under AHB-Lite
                                                                  (3.3)
2, 13  request synchronizer's first flop not reset                equivalent for resets of
                                                                  legal length (3.4)
2, 15  port 1 clock of SRAM 5 not inverted                        equivalent in the model,
                                                                  a timing change (3.5)
2, 18  park pulse of SRAM 5 port 0 lost                           equivalent in the model,
                                                                  caught by an assertion
                                                                  (3.6)
====== ========================================================== ========================

3.1 Configuration word clock inverted
-------------------------------------

The register file holds ``cfg_write`` high from edge W to W+1, with
``cfg_addr`` and ``cfg_wdata`` held since the request edge. The word loads
``cfg_wdata`` at W+1, and the mutant loads the same value at the falling edge
W+1/2. Only the hit register H samples the word between those instants, at
W+1, because a read-back is another transfer. The write was not refused, so
the block was disarmed at W, and only another transfer can arm it. The packet
whose H loads at W+1 therefore has ``lookup`` low, makes no lookup and gets
the default decision, which does not depend on H (interface specification,
section 8).

3.2 Port 0 select of SRAM 2 held low
------------------------------------

Port 0 of SRAM 2 is clocked only in its select pulse, in its park pulse two
edges later, and in reset. The select pulse is unchanged. In the park pulse
the mutant repeats the access with ``addr0``, ``din0`` and ``web0`` still
held from the request, so a write stores the same byte in the same word and a
read fills ``dout0`` with the same word. The register file samples ``dout0``
only in ``sram_read``, one edge before the park pulse. In reset
``write_op`` is cleared at the edge that opens the gates, so the pulses only
read word 0. SRAM contents and every register stay as in the design.

3.3 Bridge loads the payload while the request is high
------------------------------------------------------

With ``~request`` stuck at 0, ``load`` also rises while ``request`` is high
and ``ack_seen`` low, that is in the wait states of the same transfer. The
payload then reloads from ``host_addr`` and ``host_write``, which are
registered at acceptance and cannot change because HREADY is low, and from
``ahb_hwdata``, which AHB-Lite requires the master to hold through the wait
states of a write. The reloaded values equal the held ones. For a read the
write data reach no register, because every configuration write enable and
``web0`` are inactive. The mutant differs only if HWDATA changes inside a
write's wait states, which AHB-Lite does not allow.

3.4 Request synchronizer not reset
----------------------------------

The first flop then follows ``request`` through a core reset, while the
second is still held at 0. They meet only when ``rst_async_n`` rises. The hclk
view of the core reset falls within three hclk edges of ``core_rst_n``
(60 ns) and ``request`` is cleared at the next hclk edge, and it cannot rise
again before the view sees ``rst_async_n`` released. With ``core_rst_n`` low
for at least 160 ns (interface specification, section 7.1), ``request`` has
been 0 for at least 80 ns when the core leaves reset, so the first flop is 0
then, as in the design.

3.5 Port 1 clock of SRAM 5 not inverted
---------------------------------------

The macro then registers ``csb1`` and ``addr1`` at rising edge 11 instead of
the falling edge before it. H and the lookup select are loaded at edge 10 and
the state no later than edge 10, so the inputs registered at both instants
are the same. The read data appear half a cycle later and hold until 1 ns
after the park pulse, which moves from edge 12 1/2 to edge 13, so the event
register V samples the same data at edge 12. What changes is the hold margin
of the address pins at the rising edge, which static timing checks and a
testbench cannot see.

3.6 Park pulse of SRAM 5 port 0 lost
------------------------------------

In the SRAM model a pulse with ``csb0`` high only makes ``dout0`` unknown
1 ns later. Without it ``dout0`` keeps the read data, which the register file
sampled one edge earlier and does not sample again before the next access.
The word-line conflict that the park pulse avoids is not in the model. The
assertion ``port0_parked`` in ``rtl/trig_combiner.sv`` fails on this change
in the top-level testbench, but the mutant check runs without assertions.

4. Limits run independent of the draw
=====================================

4.1 Cause
---------

The ``limits`` run drew its last phase, a random rule program on random
traffic, from the same random sequence as everything before it. Whether that
program fired rules on timers and counters, and whether any read met an
update, depended on the draw. On the RTL of commit ``c3167f8`` seed 2 failed
with ``run did not exercise: timer and counter rules that fire`` (10 trigger
decisions), while seeds 1, 3 and 4 passed. Rev B programs its counted
comparators at start-up, which shifts the sequence, and its ``limits`` run
failed as below.

.. code-block:: text

   BENCH FAIL at 440633.125 ns: run did not exercise: reads that meet an update
   sequencer register reads: 500 with one allowed value, 0 with several (at most 1)

4.2 Fix
-------

Both conditions are now reached by construction. Each counter counts every
packet of a train of shortest packets, three edges apart, and is read six
times within the train. A loop of four states then waits in turn on counter 0,
timer 0, timer 1 and counter 3, with counters 1 and 2 firing inside the timer
states, and both timers are read while running. Counter limits are drawn from
1 to 3 and timer limits from 12 to 30, which keeps every rule of the loop
firing in each pass. Each read that must meet an update fails the run if it
meets none, and each of the six TRIGGER rules of the loop must fire at least
five times. The run's two earlier requirements are kept. The random phase
stays in for breadth. The cases and their arithmetic are given in the
Sabang-TRIG testbenches, section 3.

4.3 Results on rev A
--------------------

The runs below were made on the RTL of commit ``c3167f8`` with the
testbench of this record. Run A1 is the sign-off command's lock, design and
bench checks on ``signoff/trig.toml``, run A2 its coverage and mutant checks,
and run A3 the ``limits`` run alone with seeds 2 to 4 from a copy of
``design.json``. The figures are listed below. The column before the change
gives the figures of section 2, and for the ``limits`` run those of the
testbench of section 2 on the same RTL.

=============================== ============================= =============================
Item                            Before                        After (A1, A2, A3)
=============================== ============================= =============================
bench runs                      11, 6.58 s                    11, 6.65 s, all pass
words per cycle, cycles per     1.000, 3.000, 14              1.000, 3.000, 14
decision, latency
``limits`` seed 1               32,588 cycles, 44 of 493      36,536 cycles, 93 of 615
                                reads met an update           reads met an update
``limits`` seeds 2, 3, 4        seed 2 fails, 3 and 4 pass    all pass
coverage                        100% lines (492/492),         100% lines (492/492),
                                98.864% branches (174/176)    98.864% branches (174/176)
mutants, default draw           28/30, control 19/20 and      28/30, control 19/20 and
                                1 proved equivalent           1 proved equivalent
wall time                       not recorded                  24.6 s (A1), 96.4 s (A2)
=============================== ============================= =============================

The survivors of run A2 are draws 11, 17 and 91 of section 3, with the same
text. The TRIGGER firings of the loop for each seed are listed below, in the
order counter 0, timer 0, counter 1, timer 1, counter 2, counter 3.

====== ====================== ====================
Seed   Rev A                  Rev B
====== ====================== ====================
1      15 14 29 14 17 14      16 16 20 15 31 15
2      15 14 29 14 63 14      16 16 32 15 40 15
3      13 13 65 13 17 13      13 13 29 13 19 13
4      14 14 28 13 26 14      12 12 36 12 48 12
====== ====================== ====================

4.4 Checks seen to fail
-----------------------

Each new check was run once on a copy of the testbench with one change,
and the run failed, as listed below.

=============================================== =========================================================
Change to the testbench copy                    First message
=============================================== =========================================================
three idle cycles after each packet of a train  ``3 of 6 reads of 0x0020 met no update``
timer limits of the loop drawn from 0 to 2      ``run did not exercise: the loop's TRIGGER rule 1 into
                                                state 2 (0 firings)``
=============================================== =========================================================

5. Rev B
========

5.1 Patch
---------

The rev B testbench patch in ``eco/revb_bench.patch`` was written again as
the difference from rev A's ``model/``, ``tb/`` and ``design.json`` after
``eco/revb_rtl.patch``. Its content is unchanged, and it now applies without
offset. ``make revb-src`` applied both patches without a reject.

5.2 Results
-----------

Run B1 is the sign-off command's lock, design and bench checks on
``signoff/trig_revb.toml``, and run B2 its coverage and mutant checks, as
``make revb-function`` runs them. Run B3 is the ``limits`` run alone with
seeds 2 to 4. The figures are listed below.

=============================== ==============================================================
Item                            Result
=============================== ==============================================================
bench runs (B1)                 12, all pass, 13.25 s, ``counted`` 5.97 s of it
words per cycle, cycles per     1.000, 3.000, 14
decision, latency
``limits`` seed 1 (B1)          36,794 cycles, 95 of 615 reads met an update
``limits`` seeds 2, 3, 4 (B3)   all pass
``counted`` (B1)                245,415 cycles, 65,969 evaluated packets
coverage (B2)                   100% lines (504/504), 98.895% branches (179/181)
mutants, default draw (B2)      28/30, control 19/20 and 1 proved equivalent
wall time                       32.4 s (B1), 124.1 s (B2)
=============================== ==============================================================

The two branches not reached are the ``scan_mode`` bypass of the reset
synchronizer, as on rev A. The control mutant proved equivalent is draw 104,
``u_bridge.busy is never reset``.

5.3 Surviving mutants
---------------------

The survivors of run B2 are listed below. Each is the same change to rev A's
logic as a survivor of section 3, so its argument there holds on rev B. The
counted comparators add no survivor.

====== ================ ==================================================
Draw   Same as          Change
====== ================ ==================================================
1, 14  1, 11 (3.1)      clock of MASK_CMP 14 VALUE dword 0 inverted at its
                        gate
1, 18  1, 17 (3.2)      ``csb0`` of SRAM 2 held low
1, 91  1, 91 (3.3)      ``~request`` stuck at 0 in the bridge's idle term
====== ================ ==================================================

The mutant check gives them the text below, where the path of rev B's copy
in ``build/revb`` is shortened to ``rtl/``.

.. code-block:: text

   survivor 14 (all): rtl/trig_clock_gate.sv:12: u_cmp_bank.g_count[0].u_count_cmp.u_match.g_word[0].u_word.u_gate.clk inverted at pin CLK of u_cmp_bank.g_mask[14].u_mask_cmp.g_word[0].u_word.u_gate.u_icg
   survivor 18 (all): rtl/trig_sram_1024x8.sv:50: '~port0_enable' stuck at 0, in the logic of u_combiner.g_sram[2].u_sram.port0_rdata
   survivor 91 (control): rtl/trig_bridge.sv:81: u_bridge.request stuck at 0 in '~request', in the logic of u_bridge.idle

Draw 14 inverts the clock at the gate of MASK_CMP 14 VALUE dword 0, as draw
11 does on rev A. The net is core_clk, and the mutant check names it by its
first alias, which on rev B lies in a counted comparator. The counted
comparators have words of their own and never read those of MASK_CMP 14, so
the argument of section 3.1 is unchanged.

5.4 Checks seen to fail
-----------------------

The checks of the rev B testbench were run on 12 copies of the patched RTL,
each with one change, on every bench run of rev B except ``limits``. Each
copy failed at least one run, as listed below with the first message of the
``counted`` run. A number after a run name is its seed. The ``counted`` run of
arm_no_clear reached its 60 s time limit after its failures and gave no
verdict.

==================== ========================================= ============================ ==================================================
Copy                 Change                                    Runs that fail               First message of ``counted``
==================== ========================================= ============================ ==================================================
arm_no_clear         arming does not clear COUNT               counted, header, malformed,  ``read 0x0864 = 0x00000005, allowed: 2``
                                                               sequencer 1 and 2, resets 2
armed_write_taken    0x0800 to 0x08FF writable while armed     counted, registers           ``write to 0x0800 answered  OKAY while    armed``
count_reads_target   CNT_COUNT reads TARGET                    counted, registers           ``read 0x0824 = 0x00000001, allowed: 0``
hit_late             hit when COUNT equals TARGET              counted and 7 others         ``decision 0349 xtrig_out 0, expected one of
                                                                                            014b/0 014b/0 (edge 4174)``
no_reset             core reset does not clear COUNT           counted                      ``read 0x0824 = 0x00000003, allowed: 0``
not_armed            matches counted while disarmed            counted, resets 2            ``read 0x0824 = 0x00000003, allowed: 0``
not_taken            SOPs not taken counted, no assertions     counted and 7 others         ``read 0x0864 = 0x00000001, allowed: 3``
not_taken, earlier   as above, on an earlier state of the      counted and 8 others         ``read 0x0864 = 0x00000001, values held
                     patches                                                                meanwhile: 3 3 3 ...``
revision_a           REVISION reads 0x0A                       all 11                       ``REVISION reads 0x000c100a``
saturates_low        COUNT stops at 0x7FFF                     counted                      ``read 0x0824 = 0x00007fff, allowed: 9e12 9e13``
top_bit              COUNT and TARGET compared on bits 14:0    counted                      ``decision 014b xtrig_out 0, expected one of
                                                                                            0349/0 0349/0 (edge 147018)``
wraps                COUNT wraps past 0xFFFF                   counted                      ``read 0x0864 = 0x00000001, allowed: ffff``
==================== ========================================= ============================ ==================================================

Five copies were made again from the final patches and run on the runs
below, and each failed with the same first messages.

==================== ============================================
Copy                 Runs
==================== ============================================
not_armed            counted, resets seed 2
wraps                counted
armed_write_taken    registers, counted
hit_late             counted, workload
revision_a           workload, limits
==================== ============================================

5.5 Not checked
---------------

The mutant check was run on rev B with the default draw only, not with
``--seed 2``. Of the seven copies of section 5.4 not made again, six hold
the final RTL and the earlier testbench patch, whose files differ from the
final ones only in the ``limits`` run, which their runs left out. The earlier
not_taken copy holds an earlier state of both patches and was not run again.
The read window remains wider than the bridge needs, as in section 2.
