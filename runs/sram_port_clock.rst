.. ==============================================================================
.. sram_port_clock.rst    SRAM read and write on the gated port clocks
.. ==============================================================================

========================================================
Run sram_port_clock: SRAM ports on the gated port clocks
========================================================

Every figure in this record is an estimate from ngspice 45 and the PDK's
netlist of ``sky130_sram_1kbyte_1rw1r_8x1024_8``, made by run sram_port_clock
(``sim/sram_read/run.sh`` with the deck ``sim/sram_read/sram_port_clock.spice``).
None is a characterization.

1. Clocking
===========

Each port clock is core_clk inverted and gated by its own clock gate. For an
access in core_clk cycle k, the port clock rises at kT + T/2, where the macro
registers address, chip select, data and write enable, and stays high for
T/2 while the bit lines are precharged. It falls at (k+1)T, where the read
starts, and then stays low for the whole of cycle k+1, so ``dout`` is held
until the reading register samples it at (k+2)T. In cycle k+2 one more pulse
with the chip select off parks the port deselected. The next access of the
same port comes in cycle k+3 at the earliest, and between accesses the port
clock stays low for as many cycles as the port is idle.

The read time allowed after the port clock's falling edge is derived below.

================================================ ==========
Item                                             Time (ns)
================================================ ==========
core_clk period                                  13.333
setup uncertainty                                -0.40
reading register setup at the slow corner (est.) -0.40
reading register clock early against the SRAM    -0.30
read time allowed after the falling edge         12.23
================================================ ==========

The same three deductions from the 6.67 ns low phase gave the 5.57 ns of rev A
(Sabang-TRIG specification, section 4.2). The precharge now has the port
clock's high phase, 6.667 ns nominal.

2. Run
======

The deck ``sim/sram_read/sram_port_clock.spice`` holds both ports of the
macro, built from the kit's subcircuits as described in section 3. The script
writes the port clocks and pins from one access schedule, runs one transient
of 19 core_clk cycles for each corner, and measures the waveforms afterwards.
The corners are listed below.

====== ====== ======= ===========
Corner Models Supply  Temperature
====== ====== ======= ===========
tt     tt     1.80 V  25 C
ss     ss     1.60 V  100 C
ff     ff     1.95 V  -40 C
====== ====== ======= ===========

Each corner was run with the netlist alone and with the lumped array wiring
(tt_wiring, ss_wiring, ff_wiring). The schedule below uses column address 5
for every word, so word address 8r+5 sits in row r. Pins change 1 ns after
the core_clk edge that starts the cycle, and the port clocks have 0.1 ns
ramps. The first access of each port starts from the operating point and is
not reported.

===== ===== ================================ ============ ==========
Cycle Port  Access                           Word         Label
===== ===== ================================ ============ ==========
0     1, 0  read rows 42 and 21              0x5a, 0x5a   (set-up)
2     1, 0  park pulse                       --           --
5     1, 0  read rows 85 and 106             0xa5, 0xa5   p1_park, p0_park
7     1, 0  park pulse                       --           --
8     1, 0  read rows 42 and 21              0x5a, 0x5a   p1_next, p0_next
10    1, 0  park pulse                       --           --
11    0     write row 42                     0xa5         p0_write
13    0     park pulse                       --           --
13    1     read row 42                      0xa5         p1_back
15    1     park pulse                       --           --
16    1     read row 21, port left selected  0x5a         p1_again
17    0     write row 21                     0xa5         hz_write
===== ===== ================================ ============ ==========

The reads of cycle 5 follow 2.5 cycles with the port clock low and the port
deselected. Those of cycle 8 come at the closest spacing, with the closed
cycle and the park pulse between them. Every word read differs from the one
before it on the same port in all eight bits, so each bit is read from 0 to
1 and from 1 to 0 on each port. Both ports run in the same cycles on
different rows, and the supply is ideal, so they meet only in the shared
cells. The write of cycle 11 goes into the row that port 1 read last, after
its park pulse, and port 1 reads it back in cycle 13. In cycle 17 port 0
writes row 21 while port 1, which read that row in cycle 16, is still
selected with its word line on, because it gets no park pulse.

Each ``dout`` bit is loaded with 6.89 fF, the middle load of the Liberty
table. Delays are taken at half the supply. A one bit is read when it rises
through half supply after the port clock's falling edge, and a zero bit must
stay below 10% of the supply from that edge to 1 ns after the sampling edge
(k+2)T. A one bit must stay above 90% from 12.23 ns after the falling edge to
the same point. The first change after the sampling edge is taken where a one
bit falls below 90% or a zero bit rises above 10%. After a write, each
storage node of the word is taken at the end of the closed cycle.

3. Reduced netlist
==================

The netlist is reduced as in run sram_read, using only the kit's
subcircuits, instanced by name and connected as in the kit's ``bank`` and
top cell. Port 0 is now included, as listed below with the parts that run
sram_read already held.

================================ =========================================== ======================
Part                             Kit subcircuit                              Instanced
================================ =========================================== ======================
port 0 control and delay chain   ``control_logic_rw``                        whole
port 1 control and delay chain   ``control_logic_r``                         whole
address registers, both ports    ``row_addr_dff``, ``col_addr_dff``          whole
port 0 data and mask registers   ``data_dff``, ``wmask_dff``                 whole
row decoders, word-line drivers  ``port_address``, ``port_address_0``        whole, 128 rows each
column select, both ports        ``hierarchical_predecode3x8_0``             whole
port 0 precharge, column mux,    ``port_data``                               whole, 64 columns
sense amplifiers, write drivers
port 1 precharge, column mux,    ``port_data_0``                             whole, 64 columns
sense amplifiers
replica columns                  ``replica_column``, ``replica_column_0``    both, 130 cells each
dummy rows                       ``dummy_array``                             both
bit cells                        ``sky130_fd_bd_sram__openram_dp_cell``      1,248 of 8,192
================================ =========================================== ======================

The cells kept are the eight columns at column address 5 in all 128 rows, and
rows 21, 42, 85 and 106 whole. Each cell is tied to the bit and word lines of
both ports. Rows 42 and 21 hold 0x5a and rows 85 and 106 hold 0xa5, and every
other cell of the read columns holds 0x5a, the opposite of the words read
after the park. As in the kit's replica array, the port 1 lines of the port 0
replica column and the port 0 lines of the port 1 replica column are left
floating.

The register slaves are set to the first addresses, a deselected port, a
read on port 0, a clear data word and a set write mask. The bit lines, the
column mux outputs and the replica bit lines start at the supply. Without
these starting values the operating point had not converged after 35
minutes at tt, ff, ss_wiring and ff_wiring, while ss and tt_wiring passed it.
The time step is limited to 50 ps, against 10 ps in run sram_read, to keep
the 253 ns transient to about 40 minutes.

The array wiring is added as lumped capacitors from the cell extracted in run
sram_read, now for the lines of both ports. The extracted cell sets VDD
beside BL1 and BR0 only, and the neighbouring cells that face BR1 and BL0 in
the array are not extracted, so those two lines come out 25% and 17% lower.
Both lines of a pair therefore take the larger value, which for port 1 is the
value run sram_read used. The values are listed below.

================================== =========== ===== ==========
Line                               Per cell    Cells Added
================================== =========== ===== ==========
port 1 bit lines, replica bit line 1.264 fF    130   164.4 fF
port 0 bit lines, replica bit line 1.127 fF    130   146.6 fF
port 1 word lines, replica word    1.685 fF    66    111.2 fF
line
port 0 word lines, replica word    1.355 fF    66    89.5 fF
line
storage nodes Q and Q_bar          1.331 fF,   1     as listed
                                   1.275 fF
================================== =========== ===== ==========

4. Results
==========

The ff and ff_wiring runs did not finish. Their operating point had not
converged in runs of 29 minutes with the starting values of section 3, nor
of 70 minutes with a 1 Tohm shunt on every node added, and both were
stopped, so every ff figure is missing. The other
four runs took 2,348 to 2,660 s each on one core. The ss run was made before
the bit lines were given starting values, which changes only the state before
the unreported first access.

4.1 Reads
---------

The port clock's falling edge to ``dout`` valid is listed below as the
latest of the one bits of each access, with the data returned. The closest
spacing covers the reads of cycles 8 and 16 (port 1) and 8 (port 0). A
"wrong" read is one in which a zero bit rose above 10% of the supply or a one
bit was below 90% at the sampling edge, and a time given for it is the late
rise that follows the park pulse, not a read.

============ ========= ================ ================ ================ =================
Corner       Port      After the park   Closest spacing  Read-back after  Result
                       (cycle 5)                         the write
============ ========= ================ ================ ================ =================
tt           1         2.358 ns         2.358 ns         2.356 ns         new word, passes
tt           0         2.020 ns         2.020 ns         --               new word, passes
ss           1         3.443 ns         3.443 ns         3.441 ns         new word, passes
ss           0         2.999 ns         2.999 ns         --               new word, passes
tt_wiring    1         wrong            wrong            wrong            fails
tt_wiring    0         3.355 ns         3.334 ns         --               new word, passes
ss_wiring    1         wrong            wrong            wrong            fails
ss_wiring    0         wrong            wrong            --               fails
ff, wiring   both      not run          not run          not run          unsettled
============ ========= ================ ================ ================ =================

Where the word is right, the read takes 2.0 to 3.4 ns, which leaves at least
8.78 ns of the 12.23 ns allowed. Where it is wrong, the sense amplifier kept its
last decision, as in section 6. Its differential and that of the mux outputs
of bits 0 and 1 at the sense enable are listed below for the read after the
park, where a positive value reads a 1 and bit 0 should read 1 and bit 1
should read 0.

============ ====== ==================== ==================== ================
Corner       Port   Bit 0, amplifier     Bit 1, amplifier     Sense enable
                    and mux              and mux              after the fall
============ ====== ==================== ==================== ================
tt           1      +0.875 V, +1.557 V   -0.871 V, -1.592 V   2.337 ns
ss           1      +0.766 V, +1.329 V   -0.763 V, -1.367 V   3.632 ns
tt_wiring    1      -0.257 V, +0.063 V   +0.184 V, -0.114 V   3.359 ns
ss_wiring    1      -0.507 V, -0.520 V   +0.569 V, +0.550 V   5.840 ns
tt_wiring    0      +0.209 V, +0.375 V   -0.192 V, -0.391 V   3.241 ns
ss_wiring    0      -0.358 V, -0.365 V   +0.426 V, +0.360 V   5.567 ns
============ ====== ==================== ==================== ================

At ss_wiring both ports returned the previous word in every bit. At
tt_wiring port 1 failed with its mux outputs already turned the right way but
by only 63 to 114 mV, and port 0, with 11% less wiring on its bit lines,
passed. The
earlier deck of run sram_read gave the same result for port 1 at tt_wiring.

A run of tt_wiring that took each bit line's own cell value (BR1 25% below
BL1, BL0 17% below BR0) made every port 1 word 0xff and every port 0 word
0x00. The bits whose falling line was the lighter one read right and the
others kept the previous value, which shows how small the margin is.

4.2 Data held while parked
--------------------------

``dout`` stayed at the word the amplifiers had taken, right or wrong,
through the closed cycle and the park pulse in every run that finished. The park pulse registers the chip select off, so
the sense enable falls, but no precharge follows and the bit lines stay
discharged, so the amplifiers keep the word. The first change after the
sampling edge, the earliest over all bits and accesses of a port, is listed
below. It comes at the next access's precharge.

============ ============= =============
Corner       Port 1        Port 0
============ ============= =============
tt           21.66 ns      21.43 ns
ss           22.94 ns      22.60 ns
tt_wiring    22.60 ns      22.92 ns
ss_wiring    23.76 ns      23.42 ns
ff           not run       not run
============ ============= =============

4.3 Precharge after a long low phase
------------------------------------

The port clock's rising edge to the end of precharge (``p_en_bar`` rising
through half supply) is listed below as the latest of each port's reads,
against the 6.667 ns high phase. The bit lines of column 5 at the falling
edge are also listed.

============ ========== ========== ================== ==================
Corner       Port 1     Port 0     Port 1 bit lines   Port 0 bit lines
                                   at the fall        at the fall
============ ========== ========== ================== ==================
tt           2.291 ns   2.156 ns   1.76 to 1.82 V     1.76 to 1.88 V
ss           3.542 ns   3.384 ns   1.56 to 1.63 V     1.51 to 1.68 V
tt_wiring    3.551 ns   3.291 ns   1.39 to 1.57 V     1.45 to 1.59 V
ss_wiring    5.624 ns   5.255 ns   1.41 to 1.48 V     1.44 to 1.50 V
ff           not run    not run    --                 --
============ ========== ========== ================== ==================

Every precharge ends inside the high phase, with 1.04 ns to spare at
ss_wiring. The precharge is self-timed from the replica bit line and stops
with the bit lines up to 0.05 V below the supply without wiring and up to
0.4 V below it with wiring, whatever the high phase.

4.4 Port 0 write into the row port 1 read last
----------------------------------------------

After port 1 read row 42 and parked, port 0 wrote 0xa5 over 0x5a in row 42,
and every storage node was on its new side at the end of the closed cycle at
all four corners, at the full supply or ground. Port 1 read 0xa5 back at tt
and ss, and at the wiring corners the read-back failed as every other port 1
read did.

With port 1 left selected on row 21, the write of cycle 17 left the nodes
that should be high at 1.795 V (tt), 1.587 V (ss) and 1.652 V (tt_wiring),
and those that should be low at 0.000, 0.000 and 0.099 V. At ss_wiring they
stood at 0.593 V and 0.545 V, so the cell was not written, and the park pulse
is needed at that corner.

5. Figures for sign-off
=======================

The macro's Liberty gives 0.392 ns from the falling clock edge to ``dout0``
and ``dout1`` at 6.89 fF, the same at every input slew. No ss_wiring read
returned the new word, so no read time exists to divide by it. The sense
enable rose 5.840 ns (port 1) and 5.567 ns (port 0) after the falling edge.
Adding the 0.146 ns from sense enable to ``dout1`` of run sram_read at
ss_wiring gives about 5.99 ns and 5.71 ns, 15.3 and 14.6 times the Liberty.
These ratios rest on reads that failed and stay provisional.

The largest precharge is 5.624 ns (port 1, ss_wiring), which becomes the
minimum high pulse width on the macro clock pins.

6. The two open questions of run sram_read
==========================================

The deck of run sram_read was run again at tt_wiring and ss_wiring
(``run.sh --rev-a``) with the sense amplifier nodes ``dint`` and ``dint_bar``
and the column mux outputs ``bl_out`` and ``br_out`` of bits 0 and 1 saved,
and taken when the sense enable reaches half supply. The figures of the
earlier run came out unchanged. The levels are listed below. A 1 is read when
``dint`` is above ``dint_bar``, and the cell drives a 1 when ``bl_out`` is
above ``br_out``.

=================================== ============= ============= =============
Node                                ss_wiring,    tt_wiring,    tt_wiring,
                                    cycle 1,      cycle 2,      cycle 2,
                                    bit 1 (1)     bit 0 (1)     bit 1 (0)
=================================== ============= ============= =============
``dint``, ``dint_bar`` at the       1.083 V,      --            --
first rising edge                   1.600 V
``bl_out``, ``br_out``              1.178 V,      1.196 V,      1.236 V,
                                    1.718 V       1.294 V       1.184 V
``dint``, ``dint_bar``              1.286 V,      1.321 V,      1.501 V,
                                    1.737 V       1.506 V       1.239 V
result                              0, wrong      0, wrong      1, wrong
=================================== ============= ============= =============

Both failures have one cause. The sense amplifier is a latch whose
cross-coupled loads stay on while it is disabled, so it holds its last
decision, and its pass gates hold the mux output on the high side of that
decision at the supply. The mux output on the other side is charged through
the NMOS mux and stops about one threshold below the supply. Each read that
changes a bit must therefore pull the held side down through the mux,
against the latch, before the sense enable rises. With the array wiring the
bit line falls too slowly for that before the replica bit line raises the
sense enable.

At ss_wiring the operating point left bit 1 holding a 0, and cycle 1 had to
read a 1. When the sense enable rose 5.57 ns after the falling edge, the held
mux output was still 0.54 V above the other, so the amplifier kept the 0 and
``dout1`` stayed below 2 mV. Bits 3, 4 and 6 gave no output either, and
their nodes were not measured, so "no output" was most likely a read of the
held word on every one bit. At tt_wiring cycle 2, both mux output
pairs were still 50 to 100 mV the wrong way at the sense enable, and every bit
returned the cycle 1 word. The cause lies in the macro's sense path and its
self-timing, so no clocking of the ports removes it.

7. Open risks
=============

Each line below is one case that did not settle.

* ss_wiring returns the previous word on both ports (sense enable 5.840 ns
  and 5.567 ns after the fall, amplifier 0.36 to 0.57 V the wrong way).
* tt_wiring returns the previous word on port 1 (mux outputs 63 to 114 mV the
  right way but amplifier 0.18 to 0.26 V the wrong way at 3.36 ns).
* tt_wiring reads on both ports flip with a 17 to 25% imbalance between
  the two bit lines of a pair (every port 1 word 0xff, every port 0 word
  0x00).
* The read derate of 15.3 (port 1) and 14.6 (port 0) against 0.392 ns rests
  on sense-enable times of failed reads, not on read times.
* ff and ff_wiring did not run (operating point unconverged in runs of 29
  and 70 minutes), so hold after the sampling edge at ff is unknown.
* A port 0 write with port 1 left selected fails at ss_wiring (nodes at
  0.593 V and 0.545 V), so the park pulse must never be skipped.

8. Not checked
==============

* The ff corner, with and without wiring, did not run.
* The read-back after the hazardous write of cycle 17 was not simulated,
  and the cell levels were taken 1.1 cycles after the write.
* The tt_wiring case with each bit line's own value was run once, before the
  bit lines had starting values. ss ran before those starting values too.
* The wiring rests on one extracted cell and lumped capacitors, without
  coupling across cell edges, line resistance or the periphery's wiring.
* Only column address 5 and four rows were read, at a 50 ps step limit. No
  supply drop, mismatch or clock slew beyond the 0.1 ns ramps was applied.
* The reading register setup of 0.40 ns in the allowed time is itself an
  estimate.
