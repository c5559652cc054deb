.. ==============================================================================
.. r15_bench_tests.rst    Register reads, saturation and mutant survivors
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
