.. ==============================================================================
.. sram_read_estimate.rst    Slow-corner read time of the combiner SRAM
.. ==============================================================================

==============================================
SRAM read estimate: port 1 at the slow corner
==============================================

Every figure in this record is an estimate from ngspice 45 and the PDK's
netlist of the macro, made by run sram_read (``sim/sram_read/run.sh``). None
is a characterization.

1. Read path
============

Port 1 of ``sky130_sram_1kbyte_1rw1r_8x1024_8`` is self-timed. The address
and ``csb1`` are registered at the rising edge of ``clk1``, and the row is
decoded during the high phase. The falling edge enables the word line. A
replica bit line, discharged by two replica cells, starts a chain of nine
inverters that raises the sense enable, and the sense amplifiers drive
``dout1`` directly. After the next rising edge the sense enable falls and the
bit lines are precharged, so ``dout1`` returns low. The precharge is also
self-timed, and it ends nine inverter delays after the replica bit line has
been restored. The event registers V capture ``dout1`` at that rising edge,
so the read must fit in the low phase of core_clk (Sabang-TRIG specification,
section 4.2).

2. Run
======

The deck ``sim/sram_read/sram_read.spice`` includes the macro netlist from
``libs.ref/sky130_sram_macros/spice`` and the models from
``libs.tech/combined/sky130.lib.spice`` by path. The corners are listed below.

====== ====== ======= ===========
Corner Models Supply  Temperature
====== ====== ======= ===========
tt     tt     1.80 V  25 C
ss     ss     1.60 V  100 C
====== ====== ======= ===========

``clk1`` runs at 75 MHz with a 50% duty cycle and 0.1 ns ramps. ``csb1`` is
low. Cycle 1 reads word 341 (row 42, 0x5a), and the address changes 3 ns
before the second rising edge, so cycle 2 reads word 685 (row 85, 0xa5) and
every row address bit toggles. The cell states are set as initial conditions,
with every other cell of the read columns holding the opposite bit, the worst
case for bit-line leakage. Each ``dout1`` bit is loaded with 6.89 fF, the
middle load of the Liberty table. Delays are taken at half the supply.
Cycle 1 sets the bit lines up and is not reported. A zero bit of cycle 2
counts as read when it stays below 10% of the supply.

Each run took 650 to 1,030 s on one core, of which about 474 s went to
reading the netlist. Two runs were made side by side.

3. Reduced netlist
==================

The full macro could not be simulated within an hour. Every transistor of the
PDK's models is a subcircuit whose model cards depend on the instance's W and
L, so ngspice makes a model for each instance, and reading the netlist
grows faster than linearly with the transistor count. Decks of the kit's bit
cell alone were read in the times listed below, including 4 s for the
models.

========= ============
Bit cells Reading time
========= ============
256       6.8 s
1,024     40 s
2,048     264 s
========= ============

Each doubling cost 6 to 7 times more, so the 8,192 cells of the array would
take about 3 hours to read before any analysis. Three decks with the whole
macro, one of them holding nothing else, were stopped after 15 to 31 minutes
while still reading the netlist.

The reduced netlist is made only of the kit's subcircuits, instanced by name
from the kit's netlist and connected as in its ``bank`` and top cell. Its
parts are listed below.

================================ =========================================== ======================
Part                             Kit subcircuit                              Instanced
================================ =========================================== ======================
port 1 control and delay chain   ``control_logic_r``                         whole
address registers                ``row_addr_dff``, ``col_addr_dff``          whole
row decoder, word-line drivers   ``port_address_0``                          whole, 128 rows
column select                    ``hierarchical_predecode3x8_0``             whole
precharge, column mux, sense     ``port_data_0``                             whole, 64 columns
amplifiers
replica columns                  ``replica_column_0``, ``replica_column``    both, 130 cells each
dummy rows                       ``dummy_array``                             both
bit cells                        ``sky130_fd_bd_sram__openram_dp_cell``      1,080 of 8,192
================================ =========================================== ======================

The bit cells kept are row 85 and the eight columns at column address 5
(physical columns 8j+5). The 7,112 cells left out lie on rows that stay low
and columns that are not sensed, so they only load lines that do not take
part in the read, and their leakage into the supply is lost. All of port 0 is
left out (``control_logic_rw``, ``port_address``, ``port_data`` with its write
drivers, and the port 0 registers). Its word lines are tied low and its bit
lines to the supply, near the precharged level at which a deselected port 0
leaves them floating. Row 42 holds only 8 of its 64 cells, which is why
cycle 1 is not reported.

4. Array wiring
===============

The kit's netlist is the layout-versus-schematic netlist. It has no wiring,
and no transistor carries drain or source areas, so the bit lines are loaded
by the devices' overlap capacitance alone. A second pair of runs (tt_wiring and
ss_wiring) adds the array's wiring as lumped capacitors. One cell of the
macro's array layout (``sky130_fd_bd_sram__openram_dp_cell_2``) is extracted
with Magic, and each line takes the cell's capacitance to ground and all its
coupling, plus the junctions at the latch models' tt coefficients, times its
number of cells. The values are listed below.

======================================= ============ ===== ==========
Node                                    Per cell     Cells Added
======================================= ============ ===== ==========
port 1 bit lines and replica bit line   1.264 fF     130   164.4 fF
port 1 word lines and replica word line 1.685 fF     66    111.2 fF
storage nodes Q and Q_bar               1.331 fF,    1     as listed
                                        1.275 fF
======================================= ============ ===== ==========

Coupling across cell edges, the resistance of every line, and the wiring and
junctions of the periphery (sense enable, precharge enable, word-line enable,
clock buffers and the path to the ``dout1`` pins) are still missing, so even
the wiring case leaves out load.

5. Results
==========

The cycle 2 figures of the four runs are listed below. The eight bits of a
word gave the same figures, because their circuits are identical without the
layout's wiring.

================================================= ========= ========= ========= =========
Cycle 2 figure                                    tt        ss        tt_wiring ss_wiring
================================================= ========= ========= ========= =========
``clk1`` fall to ``dout1`` valid                  2.338 ns  3.402 ns  wrong     5.916 ns
                                                                      data
``clk1`` rise to ``dout1`` valid                  9.005 ns  10.068 ns wrong     12.582 ns
                                                                      data
``clk1`` rise to decoded row 85                   1.020 ns  1.506 ns  1.020 ns  1.506 ns
``clk1`` fall to word line 85                     0.947 ns  1.389 ns  1.042 ns  1.524 ns
``clk1`` fall to replica bit line at half supply  1.164 ns  1.754 ns  1.919 ns  3.631 ns
``clk1`` fall to sense enable                     2.290 ns  3.583 ns  3.278 ns  5.770 ns
``clk1`` rise to end of precharge                 2.078 ns  3.284 ns  3.421 ns  5.333 ns
bit lines of column 5 at the falling edge         1.790 V,  1.592 V,  1.495 V,  1.534 V,
(true, complement)                                1.824 V   1.632 V   1.583 V   1.535 V
``clk1`` rise to end of the cycle 1 word          1.593 ns  3.162 ns  2.993 ns  not read
highest zero bit                                  0.017 V   0.039 V   1.811 V   0.002 V
================================================= ========= ========= ========= =========

Lines of the run's summary are quoted below. A failed measurement found no
crossing, and a high zero bit is wrong data.

::

   measure                                tt             ss      tt_wiring      ss_wiring
   c2_fall_to_dout0                 2.338 ns       3.402 ns         failed       5.916 ns
   c2_fall_to_s_en                  2.290 ns       3.583 ns       3.278 ns       5.770 ns
   c2_peak_dout1                     0.017 V        0.039 V   1.811 V high        0.002 V
   run_time                           1029 s          996 s          675 s          650 s

From the netlist alone, the read at the slow corner takes 3.40 ns after the
falling edge, 1.46 times the 2.34 ns at tt. Both runs returned 0xa5 after
0x5a, so every bit changed in both directions. The row is decoded 1.5 ns after
the rising edge, well inside the high phase, so the read is set by the falling
edge, and the rising-edge figure is the half period plus the read.

With the array wiring, the replica bit line falls more slowly, the sense
enable comes 2.2 ns later at ss, and the read takes 5.92 ns. At tt the
precharge ended 3.42 ns after the rising edge with the bit line discharged in
cycle 1 still 88 mV below its complement, and cycle 2 returned the cycle 1
word (0x5a) instead of 0xa5. A repeat of tt_wiring that saved the waveforms
showed that the cells kept their states and that the bit lines of column 5
were 0.62 V apart, the right way, when the sense enable reached half supply.
The column mux outputs were still 0.10 V the wrong way at that moment. The
sense amplifier's cross-coupled loads hold its last decision on these nodes
through the precharge, and the mux transistors, which pass at most the supply
less a threshold, had not yet pulled the held side down.

At ss the cycle 1 read gave no output, for a reason not traced. Cycle 2 of
ss_wiring therefore had to overturn a held 0 on bits 0, 2, 5 and 7 only, and
the change from 1 to 0 was not exercised with the wiring at ss. The 5.92 ns
may be optimistic for that reason.

6. Comparison with the Liberty
==============================

The macro's Liberty (``sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib``)
gives the ``clk1`` falling edge to ``dout1`` delays listed below, the same at
every input slew.

============ ========
Load         Delay
============ ========
1.72 fF      0.363 ns
6.89 fF      0.392 ns
27.56 fF     0.508 ns
============ ========

At the same corner and the 6.89 fF load, the netlist alone gives 2.338 ns,
six times the Liberty's 0.392 ns. The Liberty is therefore not a
characterization of this netlist, and its 10% derate does not bound the read.
The Liberty files of the related macro ``sram_1rw1r_32_256_8_sky130`` slow
its read 13 times from 25 C to 100 C at 1.8 V, while this netlist slows the
read only 1.46 times from tt to ss.

7. Margin
=========

The read time allowed after the falling edge is derived in the Sabang-TRIG
specification, section 4.2, and is compared below with the slow-corner
estimates.

================================================ =========== ===========
Item                                             ss          ss_wiring
================================================ =========== ===========
read time allowed after the falling edge         5.57 ns     5.57 ns
estimated read time                              3.40 ns     5.92 ns
slack                                            +2.17 ns    -0.35 ns
slack without the 0.40 ns setup uncertainty      +2.57 ns    +0.05 ns
================================================ =========== ===========

The netlist alone meets the margin with 2.17 ns to spare. With the array
wiring the estimate exceeds the allowed time by 0.35 ns, and at tt the same
loading reads the wrong word. The SPICE estimate therefore does not show that
the half-cycle read has slow-corner margin. It gives 3.4 to 5.9 ns, and the
upper end, which still lacks part of the load, lies past the margin.

8. Not checked
==============

* The fast corner was not run, so the end of the read data after the rising
  edge, which bounds hold at V, is known only at tt (1.59 ns) and ss
  (3.16 ns).
* Only one pair of words and one column address were simulated. Other rows
  differ only in wiring, which the netlist does not hold.
* The wiring case rests on one extracted cell and lumped capacitors. The
  sense amplifier's internal nodes were not saved, so its hold of the last
  decision is inferred from the mux outputs.
* No supply drop, no mismatch and no clock-tree slew beyond the 0.1 ns ramps
  were applied.
* The V register setup of 0.40 ns in the margin is itself an estimate of the
  specification.
