.. ==============================================================================
.. sram_whole_period.rst    SRAM read with port clocks high for a whole period
.. ==============================================================================

=====================================================================
Run sram_whole_period: the SRAM read with a complete precharge
=====================================================================

Every figure in this record is an estimate from ngspice 45, Magic 8.3 and
the PDK's layout of ``sky130_sram_1kbyte_1rw1r_8x1024_8``, made by
``sim/sram_read/whole_period.sh``. None is a characterization.

1. Why this run
===============

In run sram_layout the macro's reduced extracted netlist read every word
right at tt and ff, where its precharge ended by its own timing inside the
6.667 ns high phase. At ss the falling edge cut the precharge, so its own
length there was unknown, and the reads that change a bit from one to zero
failed. The kit-netlist decks had completed their precharge at ss and still
failed, so a complete precharge was not known to be enough. This run gives
the extracted netlist a port clock that stays high longer than the
precharge, measures the precharge's own end, and shows whether the read is
then right.

2. Decks
========

The macro is the reduced extracted netlist of run sram_layout
(``reduce_extracted.py``, the same cells, words and names), started without
an operating point. ``whole_period.py`` writes the stimulus and the
measurements. Time runs in slots of the high phase plus two core periods, the
low phase that the clocking of the Sabang-TRIG specification, section 4.2,
gives port 1 between lookups three cycles apart. An access in a slot changes
its pins 1 ns after the slot starts, its port clock rises half a period
later, stays high for one period (variant ``period``) or two (``long``), and
its data are judged at the end of the slot, 1.5 periods after the fall, where
the decision register takes them. Each port has two unreported set-up
accesses before its measured ones. The three schedules are listed below, and
every measured read follows one of the opposite word on its port, so every
bit changes, in both directions.

========== ============================================================================
Schedule   Measured accesses
========== ============================================================================
lookups    ``p1_next`` and ``p1_again``: port 1 lookups one slot apart (three cycles
           for ``period``) with no park between them; ``p0_next``: port 0 read at
           its closest spacing (read, park, read)
selected   ``p1_long``: port 1 read after it stayed selected on row 85 for four slots
           (twelve cycles); ``p0_held``: port 0 read of row 85 while port 1 holds it
           selected
park       ``p0_write``: after port 1's last lookup (row 42) and its park pulse, a
           port 0 write into row 42; ``p1_back``: port 1 reads row 42 back after the
           write's park; ``p0_park``: a port 0 read after its park
========== ============================================================================

The judgement is that of run sram_layout. A zero bit must stay below 10% of
the supply from the falling edge to 1 ns after the sampling edge, a one bit
must be above 90% from 11.7 ns after the falling edge to the same end (the
18.9 ns that the read and the rule logic share, less 7.2 ns of rule logic),
and a written cell must hold its new value at the end of the slot. The
precharge's end is the rise of ``p_en_bar`` after the port clock's rising
edge, and it is late if it comes after the falling edge.

Jobs ran side by side, one core each: all six at ss (ss models, 1.60 V,
100 C) and the ``period`` variant at tt (1.80 V, 25 C) and ff (1.95 V,
-40 C). The ss jobs took 3,253 to 4,006 s.

The tt and ff jobs took 2,733 to 3,586 s. The tt job of the park schedule
was first ended by the machine's memory limit, while twelve jobs ran at
once, and was run again alone with the ff jobs.

3. Results at ss
================

The precharge ended by its own timing in every access, at the same time with
a high phase of one period and of two, and well inside one period.

============================== ============= =============
Figure (ss)                    Port 1        Port 0
============================== ============= =============
precharge end, after the rise  7.25 to 7.67  6.98
                               ns            ns
sense enable, after the fall   8.02 to 8.04  7.26 to 7.32
                               ns            ns
latest one bit, after the fall 8.26 ns       7.67 ns
============================== ============= =============

The latest precharge, 7.67 ns, is port 1's read after its park. Each read is
listed below, with a one-period and a two-period high phase. "wrong" means
that the bits that had to fall from one to zero stayed at 1.600 V.

=========== ============================= ================ ================
Access      Case                          One period       Two periods
=========== ============================= ================ ================
p1_next     lookup three cycles after one right            right
            of the other word
p1_again    the next lookup, three cycles wrong, 4 bits    right
            later
p1_long     after twelve cycles selected  wrong, 4 bits    right
p1_back     after the park and a port 0   wrong, 4 bits    right
            write into the row
p0_next     closest spacing               right            right
p0_held     row that port 1 holds         right            right
            selected
p0_write    write after port 1's park     right            right
p0_park     read after the park           right            right
=========== ============================= ================ ================

Port 0 now reads right at ss in every case, where run sram_layout's
half-period clock let its zero bits rise to 1.19 V. Port 1 still fails with
one period: in three of its four reads every bit that had to become zero
stayed at one. At the sense enable its amplifier stood 0.03 to 0.06 V the
wrong way while the column mux outputs stood 0.13 to 0.17 V the right way
(bit 1 of ``p1_again``: amplifier +0.060 V, mux -0.131 V), and the one read
that came out right had its amplifier at +0.026 V. With two periods the
amplifier started at +0.004 V, and every read was right. The amplifier's
held decision therefore fades during the high phase, after the precharge has
ended, and one period is not long enough at ss.

The write into the row that port 1 had read last, after port 1's park, took
on every bit (storage nodes at the supply and at 0 V). The read data held
after the sampling edge until the next rising edge, the first change coming
27.5 ns after the sampling edge with one period.

4. Results at tt and ff
=======================

With a high phase of one period every read was right at tt and at ff, on
both ports and in every schedule, and every write took.

============================== ============= ============= =============
Figure                         tt port 1     tt port 0     ff port 1 / 0
============================== ============= ============= =============
precharge end, after the rise  4.42 to 4.71  4.27 to 4.28  3.37 / 3.09
                               ns            ns            ns
latest one bit, after the fall 4.80 ns       4.54 ns       3.38 / 3.25
                                                           ns
first change after the         24.14 ns      --            22.83 ns
sampling edge (p1_next)
============================== ============= ============= =============

5. Figures for the design
=========================

* Minimum high pulse width on every macro clock pin: 8.0 ns, the precharge's
  own end at ss, 7.67 ns, plus 0.33 ns for the clock's slew at the pin and
  the 50 ps step. The port clocks give one period less the difference of the
  flop's rise and fall delays.
* Read time for the loop arithmetic of the specification, section 4.2: the
  latest right bit at ss, 8.26 ns after the falling edge, which leaves
  18.90 - 8.26 - 7.20 = 3.44 ns for the rule logic's estimate.
* Read derate: 8.26 ns over the Liberty's 0.392 ns at the same load, 21.1,
  the same as run sram_layout's.

6. Open risks
=============

* Port 1 at ss with a one-period high phase keeps bits that must fall from
  one to zero, in three of four reads. With two periods it reads right, but
  the loop leaves port 1 at most about 1.26 periods of high phase after a
  lookup's rising edge (the read and the rule logic need about 16.6 ns before
  the decision edge), and the port clock flop gives whole periods. The
  slow-corner read of port 1 stays an open risk of the macro.
* A high phase between one and two periods was not simulated, so the
  shortest high phase that reads right at ss is not known.

7. Not checked
==============

* The limits of run sram_layout, section 8, apply: no resistance in the
  extraction, one column address and four rows, a 50 ps step, no supply drop,
  mismatch or slow clock edges.
* The judgement's 11.7 ns rests on the rule logic's 7.2 ns estimate; sign-off
  times the real paths with the read derate.
