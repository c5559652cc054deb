.. ==============================================================================
.. sram_port_clock_ff.rst    SRAM ports on the gated port clocks, fast corner
.. ==============================================================================

=====================================================================
Run sram_port_clock_ff: the fast corner of the port clock deck
=====================================================================

Every figure in this record is an estimate from ngspice 45 and the PDK's
netlist of ``sky130_sram_1kbyte_1rw1r_8x1024_8``, made by
``sim/sram_read/run.sh ff ff_wiring`` with the deck, reduced array, schedule,
wiring and measurements of run sram_port_clock. None is a characterization.

1. Why this run
===============

In run sram_port_clock the ff and ff_wiring corners never reached their
operating point (runs of 29 and 70 minutes, the second with a 1 Tohm shunt
on every node), so hold after the sampling edge and the read at ff were
unknown. This run starts the transient without an operating point: ngspice's
``uic`` takes the starting values of ``cells.ic`` (cells, register slaves,
bit lines, column mux outputs and replica bit lines, as in section 3 of run
sram_port_clock), and every other node starts at 0 V. The nodes settle in the
set-up access of cycle 0, which is not reported, as before. run.sh now writes
the ``.tran`` line for each corner, with ``uic`` at ff only; tt and ss keep
their line of run sram_port_clock and were not run again.

Corner: ff models, 1.95 V, -40 C. Both runs finished, in 2,667 s (ff) and
2,849 s (ff_wiring) on one core each.

2. Results
==========

Every read returned the new word in all eight bits, on both ports, with and
without wiring: no zero bit rose above 10% of the supply and no one bit was
below 90% at the sampling edge. Times are from the port clock's falling edge,
the latest over the bits of each access.

========================== =========== ============= ===================
Access                     ff          ff_wiring     Allowed
========================== =========== ============= ===================
port 1 after the park      1.771 ns    2.435 ns      12.23 ns
port 0 after the park      1.678 ns    2.358 ns      12.23 ns
port 1 closest spacing     1.771 ns    2.424 ns      12.23 ns
port 0 closest spacing     1.678 ns    2.336 ns      12.23 ns
port 1 read-back of write  1.784 ns    2.421 ns      12.23 ns
port 1 read left selected  1.785 ns    2.413 ns      12.23 ns
========================== =========== ============= ===================

Sense amplifier and mux output differentials at the sense enable, bit 0 and
bit 1 of the read after the park (positive reads a 1; bit 0 should read 1 and
bit 1 should read 0):

============ ====== ==================== ==================== ================
Corner       Port   Bit 0, amplifier     Bit 1, amplifier     Sense enable
                    and mux              and mux              after the fall
============ ====== ==================== ==================== ================
ff           1      +1.140 V, +1.721 V   -1.189 V, -1.747 V   1.755 ns
ff_wiring    1      +0.346 V, +0.431 V   -0.283 V, -0.459 V   2.359 ns
ff           0      +1.114 V, +1.930 V   -1.125 V, -1.927 V   1.664 ns
ff_wiring    0      +0.631 V, +0.640 V   -0.706 V, -0.673 V   2.295 ns
============ ====== ==================== ==================== ================

At ff_wiring the amplifier is turned the right way, by 0.28 to 0.95 V over
all reads, where at ss_wiring it stayed 0.36 to 0.57 V the wrong way.

Data held after the sampling edge: the first change of ``dout`` after the
park read comes 21.13 ns (port 1) and 21.01 ns (port 0) after the sampling
edge at ff, and 22.25 ns and 22.01 ns at ff_wiring, measured as in section
4.2 of run sram_port_clock, at the next access's precharge. The reading
registers' hold needs far less than that, so the read holds at the fast
corner.

Precharge: the latest end of precharge after the rising edge is 1.727 ns (ff)
and 2.542 ns (ff_wiring), within the 6.667 ns high phase and below the
5.624 ns of ss_wiring, which stays the minimum high pulse width.

Writes: port 0's write into the row that port 1 read last left every storage
node at 1.950 V or 0.000 V (ff) and 1.947 V or 0.000 V (ff_wiring). With
port 1 left selected on the row (cycle 17, the hazardous write), the nodes
stood at 1.947 V and 0.000 V (ff) and 1.911 V and 0.000 V (ff_wiring), so at
ff the write wins against a selected read port.

3. What this settles and what it does not
=========================================

* Settled: the ff and ff_wiring cases of run sram_port_clock, which had not
  run. Reads, hold after the sampling edge, precharge and writes pass there.
* Still open: the ss_wiring and tt_wiring reads of run sram_port_clock, which
  return the previous word. This run does not change them, and the read
  derate of 15.3 still rests on their sense-enable times.
* Not checked: the operating point that ``uic`` skips. The reported accesses
  come after the set-up access and one park pulse on each port, and every
  reported read returned the new word in every bit, but no run compared a
  start from a converged operating point at ff, since none converged.
* The limits of the deck listed in section 8 of run sram_port_clock apply
  here too: one extracted cell, lumped wiring, one column address, four rows,
  a 50 ps step limit, ideal supplies and no mismatch.
