.. ==============================================================================
.. sram_layout.rst    SRAM read with the capacitance of the macro's layout
.. ==============================================================================

=====================================================================
Run sram_layout: the SRAM read with the macro's extracted layout
=====================================================================

Every figure in this record is an estimate from ngspice 45, Magic 8.3 and
the PDK's netlist and layout of ``sky130_sram_1kbyte_1rw1r_8x1024_8``, made
by ``sim/sram_read/run.sh`` with the corners named below. None is a
characterization.

1. Why this run
===============

Run sram_port_clock left the SRAM read open: with lumped array wiring the
macro returned the previous word at ss (both ports) and at tt (port 1). Its
wiring rested on one extracted bit cell, times the number of cells on each
line, with both lines of a pair given the larger value, and the periphery's
wiring and junctions were missing (its section 8). Only one design attempt,
the whole-cycle port clocks, had targeted the read. This run makes the
second and third attempts at the cause, each at one of those two gaps in the
estimate:

* Attempt 2, layout corners (``tt_layout``, ``ss_layout``, ``ff_layout``):
  the kit-netlist deck of run sram_port_clock, unchanged, with the one-cell
  wiring replaced by each net's capacitance from a flat extraction of the
  whole macro's layout.
* Attempt 3, extracted corners (``tt_extracted``, ``ss_extracted``,
  ``ff_extracted``): the macro's flat extraction itself, reduced to the same
  cells, in place of the kit's netlist, so that every device of the
  periphery carries its own junctions and every net its own wiring and
  coupling.

The block's clocking cannot change the macro's self-timed sense path (run
sram_port_clock, section 6), so these attempts test whether the failure
belongs to the macro as laid out or to the estimate.

2. Extraction
=============

Magic flattens the kit's layout view of the macro (``flatten``) and extracts
it with coupling capacitance (``extract all``, ``ext2spice cthresh 0``), in
4.5 minutes on one core. The flat netlist holds 125,944 devices with their
junction areas and 364,530 capacitors. Nets take the name of one of their
labels, with the instance path joined by dots. ``layout_wiring.py`` and
``reduce_extracted.py`` find the bit cells by connectivity (the word line on
an access device's gate gives the row, the bit line on its drain the
column), and stop on any line or net they cannot read.

An extraction of the hierarchical layout with coupling had not finished the
bit-cell array after 18 minutes and was stopped, and the flat one replaced
it.

3. Attempt 2: the layout's capacitance on the kit's netlist
===========================================================

``layout_wiring.py`` adds one capacitor to ground for each net of the deck
that the extraction names: the net's capacitance to the substrate, all its
coupling, and the junctions of every device that the layout puts on it, at
the latch models' tt coefficients that run sram_port_clock used for the one
extracted cell (also on the periphery's devices, whose own coefficients
differ). The nets and their totals are listed below, against the one-cell
values of run sram_port_clock.

====================================== ============ ===============
Net (fF)                               Layout       One-cell value
====================================== ============ ===============
port 1 bit line BL, each column        145.9        164.4
port 1 bit line BR, each column        107.4        164.4
port 0 bit line BL, each column        97.2         146.6
port 0 bit line BR, each column        113.6        146.6
port 1 replica bit line                162.0        164.4
port 0 replica bit line                112.3        146.6
port 1 word line, each row             114.0        111.2
port 0 word line, each row             113.6        89.5
port 1 / port 0 sense enable           58.4 / 56.0  --
port 1 / port 0 precharge enable       101.5 / 102.3 --
port 1 / port 0 word-line enable       132.5 / 130.9 --
port 1 mux outputs BL / BR, each bit   28.8 / 24.7  --
port 1 amplifier nodes dint / dint_bar 3.0 / 4.2    --
storage nodes q / q_bar, each cell     1.48 / 1.42  1.33 / 1.27
====================================== ============ ===============

The two lines of each pair differ by 36% (port 1) and 17% (port 0) in
opposite directions, the amplifier's two nodes by 40%, and the periphery's
enables carry 56 to 132 fF that the one-cell wiring did not have. The table
of every net is written by ``layout_wiring.py`` to
``build/sram_spice/extract_macro/wiring_table.txt``.

4. Attempt 3: the reduced extracted netlist
===========================================

``reduce_extracted.py`` keeps every device outside the main bit-cell array
and the bit cells that the kit-netlist deck keeps (the eight columns at
column address 5 in all 128 rows, and rows 42, 85, 21 and 106 whole, 1,248
of 8,192), with the same stored words. A capacitor between a kept node and a
storage node of a cell that is left out goes to ground, where that node is
static. Fingers with the same model, size and terminals become one device
with a multiplier, which gives the same currents and keeps the total
junction area (42,616 devices as 22,038), and capacitors are summed for each
pair of nodes. The nets that the measurements use take the kit-netlist
deck's names, so the schedule, stimulus and measurements of run
sram_port_clock apply unchanged.

The reduced netlist without merged fingers was tried first: ngspice had not
started its transient after 20 minutes. The extracted netlist has no names
for the register slaves, so the transient starts without an operating point
(``uic``) at every corner, from the stored words and precharged bit lines;
every other node starts at 0 V and settles in the set-up access of cycle 0,
which is not reported. The layout corners start the same way, since their
operating point had not been found after 34 minutes at tt and ss.

5. Results
==========

All six corners ran to the end: 2,142 to 2,918 s for the layout corners and
3,555 to 5,194 s for the extracted ones, each on one core. The schedule, the
measurements and the judgement are those of run sram_port_clock (a one bit
must stay above 90% of the supply from 12.23 ns after the port clock's
falling edge to 1 ns after the sampling edge, and a zero bit below 10% from
that edge). Each line below gives, for every measured read of one port
(after the park, closest spacing, read-back after the write, and port 1 left
selected), the latest one bit, the highest zero bit and the lowest one bit at
the sampling edge.

============= ==== ============ ============ ============ ============ ===========
Corner        Port Reads wrong  Latest one   Highest zero Lowest one   Sense
                   (bits)       bit          bit          bit          enable
============= ==== ============ ============ ============ ============ ===========
tt_layout     1    16 of 32     3.72 ns      1.800 V      1.800 V      3.43 ns
tt_layout     0    8 of 16      late         0.026 V      0.000 V      3.21 ns
ss_layout     1    32 of 32     late         1.600 V      0.000 V      5.95 ns
ss_layout     0    16 of 16     late         1.600 V      0.000 V      5.38 ns
ff_layout     1    4 of 32      2.54 ns      1.950 V      1.950 V      2.42 ns
ff_layout     0    0            2.44 ns      0.018 V      1.950 V      2.30 ns
tt_extracted  1    0            4.80 ns      0.049 V      1.800 V      4.67 ns
tt_extracted  0    0            4.55 ns      0.048 V      1.800 V      4.37 ns
ss_extracted  1    16 of 32     8.26 ns      1.600 V      1.600 V      8.03 ns
ss_extracted  0    8 of 16      7.69 ns      1.185 V      1.600 V      7.31 ns
ff_extracted  1    0            3.38 ns      0.037 V      1.950 V      3.30 ns
ff_extracted  0    0            3.26 ns      0.036 V      1.950 V      3.14 ns
============= ==== ============ ============ ============ ============ ===========

A bit is counted wrong once, whichever of its measurements failed. "late"
means the one bits that had to rise did so only after the sampling edge.

Attempt 2, the layout's capacitance on the kit's netlist, is worse than the
one-cell wiring: port 1 now fails at tt too, and every read fails at ss.
The imbalance decides which bits fail. At tt_layout port 1 kept every one bit
that had to become zero (its BL, which falls for a zero, is the heavier
line), and port 0 kept every zero bit that had to become one (its BR is the
heavier line). At ff_layout only port 1's read after the park failed.

Attempt 3, the reduced extracted netlist, reads every word right at tt and
at ff, on both ports, including the read-back after the write and the read
with port 1 left selected. The periphery's own wiring and junctions delay
the sense enable (4.67 ns after the fall at tt, against 3.43 ns in
tt_layout), which gives the bit lines time to overcome the amplifier's held
decision. At ss it fails: port 1 returns a one for every bit that had to
fall from one to zero (at the sense enable its amplifier stood 0.08 to 0.15 V
the wrong way with the mux outputs 0.05 to 0.13 V the right way), and on
port 0 every zero bit that had been one rose to 1.14 to 1.19 V. The bits
that had to rise read right, in at most 8.26 ns (port 1) and 7.69 ns (port
0).

Precharge and data hold, extracted corners:

============= ================ ================ ============================
Corner        Precharge end    Precharge end    First change after the
              port 1           port 0           sampling edge, both ports
============= ================ ================ ============================
tt_extracted  4.72 ns          4.29 ns          23.49 ns
ss_extracted  7.69 ns, late    7.01 ns, late    26.15 ns
ff_extracted  3.37 ns          3.10 ns          22.27 ns
============= ================ ================ ============================

The precharge end is the rise of ``p_en_bar`` after the port clock's rising
edge. At ss_extracted it comes 0.3 to 1.0 ns after the falling edge
(6.667 ns), so the precharge did not end within the high phase, by its own
timing, and the falling edge ended it. Port 0's writes were right at every
extracted corner (storage nodes at the supply and within 1 mV of ground). The
write made while port 1 stays selected on the same row did not take at
ss_extracted (nodes at 0.570 V and 0.464 V), as at ss_wiring.

6. Figures for sign-off
=======================

The latest right bit of ss_extracted, 8.26 ns after the falling edge, over
the Liberty's 0.392 ns gives a late derate of 21.1 on the macro's cell delays
(21.1 x 0.392 = 8.27 ns), against the 15.3 that sign-off carries, which
rested on the sense-enable times of failed reads. Before a change, the SRAM
read paths had 2.50 ns (rev A) and 2.82 ns (rev B) of setup slack at the slow
corner on sign-off's extraction (a query of the routed layouts of run r21),
against the 2.26 ns that the larger derate adds. Run r22 rebuilt both
revisions with 21.1: rev A gave SIGNOFF PASS but missed its own clock check
by 4 ps, and rev B failed one slew pin (1.533 ns against 1.5 ns). The change
was taken back. Run r23 traced both misses to the flow, fixed them there,
and signed both revisions off with 21.1, which sign-off carries since. Even
21.1 covers only the bits that read right.

The minimum high pulse width of 5.65 ns on the macro clock pins is kept. It
came from the precharge of ss_wiring; at ss_extracted the precharge did not
end within the 6.667 ns high phase, so this run gives no width that the
precharge needs, only that it needs more than the block's clock gives at
that corner. That stays in the open row.

7. Open risks
=============

* ss_extracted returns wrong bits on both ports: port 1 keeps every one
  bit that has to become zero, and port 0's zero bits rise to 1.19 V. The
  cause is the amplifier's held decision of run sram_port_clock (section 6)
  with the imbalance of the layout's bit-line pairs, amplifier nodes and
  mux outputs, and the precharge not ending within the high phase.
* The layout corners (kit netlist with the layout's capacitance) fail at tt
  as well, so the result at tt depends on the periphery's wiring and
  junctions; only the extracted corners hold them.
* Sign-off carries the read derate of 21.1 of ss_extracted's right bits
  since run r23 (section 6); it covers no wrong bit.
* A write with port 1 left selected fails at ss_extracted, so the park pulse
  must never be skipped.

8. Not checked
==============

* The extraction has no resistance, so every line is one node.
* The layout corners count the periphery's junctions at the latch models'
  coefficients, and give capacitance only to the nets that the extraction
  names (not to nets inside decoders, drivers, delay chains and registers).
* Only column address 5 and four rows were read, at a 50 ps step limit. No
  supply drop, mismatch or clock slew beyond the 0.1 ns ramps was applied.
* The cells left out of the reduced netlists hold no state and draw no
  leakage from the bit lines.
* The reading register setup of 0.40 ns in the allowed time is itself an
  estimate.
