.. ==============================================================================
.. sram_gate.rst    Other-memory gate: integration and port 1 read at ss
.. ==============================================================================

=====================================================================
Run sram_gate: the kit's other 1 KB dual-port macros
=====================================================================

Every figure in this record is an estimate from ngspice 45, Magic 8.3 and
the PDK's views of the macros, made by ``make macro-check`` and
``sim/sram_read/gate.sh``. None is a characterization. The gate is that of
the Sabang-TRIG specification, section 14.3.

1. Why this run
===============

Four attempts inside ``sky130_sram_1kbyte_1rw1r_8x1024_8`` left port 1's
read at ss open: with the port clock high for one period its sense amplifier
keeps bits that must fall (run sram_whole_period). The fifth attempt asks
whether one of the kit's two other 1 KB dual-port macros reads right under
the same clocking, before a derivative is designed around it.

2. Integration check
====================

``make macro-check`` reads each macro's LEF beside the standard cells, places
it alone on a small floorplan with the block's grid (``flow/pdn.tcl``
unchanged), counts the via4 landed on its met4 supply pins and compares the
pins of its LEF, every Liberty file and the Verilog model
(``scripts/macro_pins.py``). The kit's files are read where they lie.

====================================== ========= ====== ====== ====== =======
Macro                                  Role      Layers Grid   Pins   Verdict
====================================== ========= ====== ====== ====== =======
``sky130_sram_1kbyte_1rw1r_8x1024_8``  current   pass   pass   pass   pass
``sky130_sram_1kbyte_1rw1r_32x256_8``  candidate pass   pass   pass   pass
``sram_1rw1r_32_256_8_sky130``         candidate fail   fail   fail   fail
====================================== ========= ====== ====== ====== =======

The current macro takes 32 via4 on each supply (two met4 bars of 1.74 um);
``sky130_sram_1kbyte_1rw1r_32x256_8`` takes 28 on each, on the same bars, and
its 13 pins agree in the LEF, the Liberty and the Verilog model.
``sram_1rw1r_32_256_8_sky130`` goes no further. Its check ended with these
lines::

   FAIL lef_message  211x [WARNING ODB-0176] error: undefined layer (m4) referenced
   FAIL lef_message  789x [WARNING ODB-0176] error: undefined layer (m3) referenced
   FAIL lef_layer    m3 in 4598 pin, 1 obstruction statements, not a layer of the technology
   FAIL lef_layer    m4 in 733 pin, 1 obstruction statements, not a layer of the technology
   FAIL lef_pin_shapes 123 of 123 pins without a shape, first din0[0]
   FAIL supply_net   vdd (power) is on no supply net through the grid's pin patterns
   FAIL supply_met4  vdd has 0 met4 shapes with 0 via4 in all
   difference wmask1: input [3:0] in the Liberty SS_1p8V_25C, missing in the LEF
   difference vdd: inout power in the LEF, missing in the Verilog model

The same wmask1 line stands for all seven of its Liberty files, and gnd fails
as vdd does. A copy of its LEF with the layers renamed, made in the build
folder and not kept, still gave 0 via4 on its 629 met4 supply stripes of
0.38 um (2,002 of ``PDN-0110`` no via inserted between met4 and met5).

3. Decks
========

``sky130_sram_1kbyte_1rw1r_32x256_8`` was flattened and extracted by Magic as
in run sram_layout (127,368 devices) and reduced by the same script, which
now takes the macro as an argument and rebuilds the 8x1024's reduced netlist
byte-identical. The 32 columns of column address 1 are kept in all 128
rows, with rows 42, 85, 21 and 106 whole: 4,224 of 8,192 cells, and 79,752
devices merged into 53,014. The rows hold 0x5a5a5a5a and 0xa5a5a5a5.

``gate_decks.py`` writes run sram_whole_period's three schedules with the
port clock high for one period. The park schedule now writes one lane of row
42 with every lane of ``din0`` at 0xa5, so that only the mask holds the
other three lanes at 0x5a, and reads the row back on port 1 (``p1_back``)
and on port 0 (``p0_back``). It runs once for lane 0 (``park0``) and once
for lane 3 (``park3``). On the 8x1024, whose mask bit covers the word, the
lookups and selected decks are byte-identical to run sram_whole_period's,
and the park deck gains ``p0_back``.

The allowed read time after the port clock's falling edge has three terms:

====================================================== ========== =====================================
Term                                                   Value      Source
====================================================== ========== =====================================
latest right bit of run sram_whole_period at ss        8.260 ns   run sram_whole_period, section 5
smallest routed port 1 read-path slack at ss, run r30  +2.334 ns  ``make timing-reads`` on sign-off's
                                                                  parasitics: SRAM 1's ``dout1[0]``
                                                                  to ``u_sequencer.counter_add_q[3]``,
                                                                  read derate 21.1
4:1 lane multiplexer at ss, ``mux4_1``, worst data arc 1.766 ns   ``make timing-reads``: 1.682 ns at
                                                                  the path's slew (0.331 ns) and load
                                                                  (41.7 fF) after the read buffer,
                                                                  times sign-off's late derate 1.05
allowed read time                                      8.828 ns
====================================================== ========== =====================================

A one bit reads at its last rise through half supply inside the window and
settles at its last rise through 90%. It is late if it is below 90% after
the allowed time, and wrong if it is still wrong at the sampling edge. The
high pulse derived from the precharge's end (plus 0.33 ns) must fit the
least high pulse at a macro clock pin at ss in run r30, 12.999 ns (g3
``clk0``).

Seven jobs ran side by side at ss, one core each: the 8x1024's three in
2,169 to 2,498 s and 4.7 GB each, the 32x256's four in 4,005 to 4,938 s and
6.2 GB each, of which about 25 minutes went to reading the netlist.

4. The current macro
====================

The decks give run sram_whole_period's failure: port 1 keeps four bits that
had to fall in three of its four reads, and port 0 and the write are right.

=========== ========== ========== ========== =========== ==================================
Access      Precharge  Read       Settled    Margin      Bits
=========== ========== ========== ========== =========== ==================================
p1_next     7.270 ns   8.070 ns   8.287 ns   +0.541 ns   right
p1_again    7.247 ns   8.264 ns   8.388 ns   +0.440 ns   b1, b3, b4, b6 wrong (1.60 V)
p1_long     7.270 ns   8.244 ns   8.371 ns   +0.457 ns   b0, b2, b5, b7 wrong (1.60 V)
p1_back     7.665 ns   8.235 ns   8.364 ns   +0.464 ns   b1, b3, b4, b6 wrong (1.60 V)
p0_next     6.982 ns   7.673 ns   7.826 ns   +1.002 ns   right
p0_held     6.982 ns   7.584 ns   7.736 ns   +1.092 ns   right
p0_park     6.977 ns   6.990 ns   7.574 ns   +1.254 ns   right
p0_back     6.621 ns   6.825 ns   7.489 ns   +1.339 ns   right
=========== ========== ========== ========== =========== ==================================

Precharge ends are after the rising edge, read and settling times after the
falling edge.

5. sky130_sram_1kbyte_1rw1r_32x256_8 at ss
==========================================

Every bit of every read is right at the sampling edge, on both ports and in
all four decks, and both lane writes took: the written lane's cells at the
supply or within 0.2 mV of ground, the other lanes unchanged, and both
ports read the word back right. Port 1's new one bits are late against the
allowed time in all four of its reads.

=========== ========== ========== ========== =========== =====================================
Access      Precharge  Read       Settled    Margin      Bits late (right at the sampling edge)
=========== ========== ========== ========== =========== =====================================
p1_next     7.101 ns   7.538 ns   9.053 ns   -0.225 ns   the 16 one bits
p1_again    7.073 ns   7.558 ns   9.070 ns   -0.242 ns   the 16 one bits
p1_long     7.103 ns   7.583 ns   9.075 ns   -0.247 ns   the 16 one bits
p1_back     7.492 ns   7.537 ns   9.051 ns   -0.223 ns   lane 0 write: b0, b2, b5, b7
p1_back     7.492 ns   7.533 ns   9.052 ns   -0.224 ns   lane 3 write: b24, b26, b29, b31
p0_next     6.856 ns   7.917 ns   8.587 ns   +0.241 ns   none
p0_held     6.856 ns   7.756 ns   8.520 ns   +0.308 ns   none
p0_park     6.855 ns   7.820 ns   8.574 ns   +0.254 ns   none
p0_back     6.502 ns   7.719 ns   8.495 ns   +0.333 ns   none
=========== ========== ========== ========== =========== =====================================

The port 1 amplifier follows its bit lines before it is enabled: at the
sense enable (8.96 to 8.98 ns after the fall) its nodes already stood 0.74
to 0.93 V the right way in every read, where the 8x1024's stood 0.03 to
0.06 V the wrong way in its wrong reads (run sram_whole_period). Each new one bit rises to about 1.44 V before the enable, dips to
1.41 to 1.44 V as the enable fires, and stays above 90% from 9.05 to 9.08
ns. The half-supply read times of port 1 are therefore reached before the
enable and are not the read's real end.

The figures for the design, all estimates:

================================= ============================================
Figure                            sky130_sram_1kbyte_1rw1r_32x256_8 at ss
================================= ============================================
precharge end after the rise      7.07 to 7.49 ns (port 1), 6.50 to 6.86 ns
                                  (port 0)
minimum high pulse derived        7.82 ns, against 12.999 ns at the pin
slowest right read                7.917 ns at half supply (port 0); port 1
                                  settles at 9.075 ns
margin to the allowed read time   -0.247 ns (port 1), +0.241 ns (port 0)
read derate against the Liberty   21.5 at half supply, 24.7 at port 1's
(tt, the kit's only one, 0.368    settling; sign-off would have to carry 24.7
ns at 6.89 fF)                    to time the settled port 1 data
================================= ============================================

6. Outcome
==========

No candidate passes. ``sram_1rw1r_32_256_8_sky130`` fails the integration
check, and ``sky130_sram_1kbyte_1rw1r_32x256_8`` fails the read estimate at
ss: its port 1 data settle 0.22 to 0.25 ns after the allowed read time. By
the rule of the specification's section 14.3 it was not run at tt and ff.
The gate is the fifth attempt of the open item ``sram-read-estimate``, and
the port 1 read at ss stays a risk of every 1 KB dual-port macro of the kit
that the flow can use.

The failures differ. The 8x1024 returns wrong data at ss, and no clocking
that the loop allows has cured it. The 32x256 returns right data in every
case measured, including after twelve cycles selected and after a park and a
lane write, but later than the routed read paths allow once the lane
multiplexer is added. Its verdict depends on terms of about the size of its
miss:

================================================== ============== ==================
Allowed read time                                  Value          Worst port 1 margin
================================================== ============== ==================
gate's terms (``mux4_1``, derated)                 8.828 ns       -0.247 ns
``mux4_2`` in place of ``mux4_1`` (1.485 ns)       9.109 ns       +0.034 ns
8.56 ns, the derated Liberty read at run r30's     9.128 ns       +0.053 ns
9.34 fF pin load, in place of 8.26 ns
================================================== ============== ==================

Neither change is the gate's rule, and neither margin is larger than the
estimate's own errors (section 7), so the candidate is not passed on them.
The port 1 read buffer of SRAM 1 in run r30 sits 272 fF of wire from its
pin, behind a repair buffer at the pin, so a derivative has read-path slack
to find there.

7. Not checked
==============

* The limits of run sram_layout, section 8, apply: no resistance in the
  extraction, one column address and four rows, a 50 ps step, no supply
  drop, mismatch or slow clock edges.
* The decks load each read pin with 6.89 fF, where the routed pins carry
  9.3 to 9.5 fF.
* tt and ff were not run for the 32x256, which failed at ss, nor for the
  8x1024, whose tt and ff results are those of run sram_whole_period.
* The lane multiplexer's delay is the cell's, at one point of one path of
  the current layout; a derivative's placement and sizing decide its own.
* Only ``make macro-check``'s R0 orientation, one floorplan and rev A's grid
  settings were checked for integration.
