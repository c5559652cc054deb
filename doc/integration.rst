.. ==============================================================================
.. integration.rst    Chip integration notes for both revisions
.. ==============================================================================

=====================================
Sabang-TRIG chip integration notes
=====================================

1. Block
========

Sabang-TRIG is delivered as one hard block, ``trig_top``, in sky130hd, in two
revisions with the same outline and pins. Rev A has no counted comparators,
and rev B adds two in the reserved register block (interface specification,
section 9). The chip places two instances of one revision, one for each link
direction. The die is 2,282.06 x 1,044.48 um, with the long side west to east.
The link decoder abuts the west edge and the capture writer the east edge, so
the stream ports need no routing channel. The AHB-Lite slave faces the fabric
on the north edge, and clock, reset, test and cross-trigger ports lie on the
south edge.

The block uses met1 to met5. Its supply grid ends in met4 and met5 straps at
all four edges, which the chip grid and the abutting blocks continue.

2. Views
========

``make`` builds the views of both revisions and of metal revision 1 of each.
They are listed below, with REV standing for ``trig`` (rev A), ``trig_revb``
(rev B), ``metal1_a`` or ``metal1_b`` (metal revision 1 of rev A or rev B).

=========================================== =====================================================
File under ``build/REV/``                   Contents
=========================================== =====================================================
``final.gds``                               layout with the SRAMs, pin shapes on the drawing layer
``views/trig_top.lef``                      abstract with pins and obstructions
``views/trig_top.v``                        netlist with scan chains and clock trees
``views/trig_top_slow.lib``                 timing model, ss 1.60 V 100 C, max RC
``views/trig_top_typical.lib``              timing model, tt 1.80 V 25 C, nominal RC
``views/trig_top_fast.lib``                 timing model, ff 1.95 V -40 C, min RC
``views/trig_top_CORNER.spef``              parasitics of each of the three corners
``views/trig_top_func.sdc``                 constraints of the functional mode
``views/trig_top_shift.sdc``                constraints of scan shift
=========================================== =====================================================

Each timing model is written in a session that holds its corner alone, from
the functional constraints without ``set_driving_cell``. Both the models and
the functional SDC hold ``scan_en`` and ``scan_mode`` at 0, as sign-off does,
so the models have no arcs of the test pins. The written constraints name
the register at the mean clock arrival of the block's own layout.

3. Pins
=======

Every signal pin is fixed at rev A freeze, and rev B's pins are identical in
layer, edge, place and order. The groups are listed below. Positions are
the pin centres along the edge, from the die's lower left corner, and pins of
a group stand in name order.

====== ====== ================================== ================== ===========
Edge   Layer  Ports                              Span (um)          Pitch (um)
====== ====== ================================== ================== ===========
west   met3   ``rx_*`` (46)                      y 460.70 to 583.10 2.72
east   met3   ``tx_*`` (62)                      y 438.94 to 604.86 2.72
north  met2   ``ahb_*`` (90), ``hclk``,          x 1,580.33 to      1.84
              ``hresetn``                        1,747.77
south  met2   ``core_clk``                       x 1,141.03         --
south  met2   ``core_rst_n``, ``scan_*`` (10),   x 1,651.17 to      1.84
              ``xtrig_in[1:0]``,                 1,676.93
              ``xtrig_out[1:0]``
====== ====== ================================== ================== ===========

The exact shapes stand in the LEF abstract. ``rx_*`` and ``tx_*`` face each
other at the same height, so two abutting blocks of the link path line up.

4. Supplies
===========

The supplies are ``VDD`` (1.8 V) and ``VSS``. The straps are 1.60 um wide and
reach the die edge, where each end is a pin. Their places are listed below.

====== ===== ================ ======================== ==========
Layer  Net   Direction        First centre (um)        Pitch (um)
====== ===== ================ ======================== ==========
met4   VSS   vertical         x 23.92                  27.60
met4   VDD   vertical         x 37.72                  27.60
met5   VDD   horizontal       y 5.27                   27.60
met5   VSS   horizontal       y 19.07                  27.60
====== ===== ================ ======================== ==========

The met4 strap ends on the north and south edges carry the supply, since the
west and east neighbours abut. The static drop of 2% of the supply on each
rail is the specification's limit for the block as a flat level. The sign-off
drop analysis fed the block at those strap ends only, with 5 mW for each SRAM.
The drop used is listed in the README's table of results. A chip grid that
feeds the block through its own drop must count that drop against the same
limit, because the two add.

5. Clocks
=========

The block has two clocks, each from its own port. They are listed below.

============ ====================== ================== =====================================================
Clock        Period                 Source             Notes
============ ====================== ================== =====================================================
``core_clk`` 13.333 ns (75 MHz)     chip clock, shared high phase at least 5.56 ns (rev A and its metal
                                    by both instances  revision 1) or 5.86 ns (rev B and its metal revision
                                                       1), low phase at least 4.05 ns (rev A), 4.42 ns
                                                       (rev A metal revision 1) or 4.68 ns (rev B and its
                                                       metal revision 1), at the pin (section 5.1)
``hclk``     20 ns (50 MHz)         fabric clock       asynchronous to core_clk
============ ====================== ================== =====================================================

5.1 Duty cycle
--------------

Each SRAM port clock rises and falls at falling edges of core_clk and stays
high for one whole period, so the SRAMs' precharge does not rest on
core_clk's duty cycle. The falling edge still divides two kinds of path. A
path launched at a rising edge and captured at the falling edge, such as
those from the registers to the SRAM inputs and the port clock flops, has
core_clk's high phase. A path launched at the falling edge, such as an SRAM
read and the rule logic after it, has one period plus the low phase.
Sign-off times a clock of 50% duty, so each phase may shrink from half the
period only by the worst slack of its paths at ss 1.60 V 100 C. The limits
of every level are listed below, each from that level's own sign-off at ss
in run r33 (``make timing-phases``), rounded up to 10 ps.

================== ============================ ============================ ========== ==========
Level              High-phase paths, worst      Low-phase paths, worst       High phase Low phase
                   slack                        slack                        at least   at least
================== ============================ ============================ ========== ==========
rev A              +1.108 ns, into SRAM 4's     +2.618 ns, SRAM 3's port 1   5.56 ns    4.05 ns
                   port 0 clock flop            read into the sequencer
rev A metal 1      +1.110 ns, as rev A          +2.247 ns, SRAM 3's port 1   5.56 ns    4.42 ns
                                                read into FIRST
rev B              +0.808 ns, into SRAM 1's     +1.993 ns, SRAM 2's port 1   5.86 ns    4.68 ns
                   port 0 clock flop            read into the sequencer
rev B metal 1      +0.808 ns, as rev B          +1.993 ns, as rev B          5.86 ns    4.68 ns
compact derivative +0.557 ns, from              +2.334 ns, SRAM 1's port 1   6.11 ns    4.34 ns
                   ``port0_read_wait[0]`` into  read into the sequencer
                   SRAM 0's port 0 clock flop
memory derivative  +1.140 ns, into SRAM 4's     +1.861 ns, SRAM 1's port 1   5.53 ns    4.81 ns
                   port 0 clock flop            read into the sequencer
================== ============================ ============================ ========== ==========

The derivatives' configuration latches are open in core_clk's high phase
and close at its falling edge, at least 1.850 ns (compact derivative) and
2.094 ns (memory derivative) after their data arrive at ss in run r33, so
they need a high phase of 4.82 and 4.58 ns and do not bind. Every other
path, the memory derivative's worst edge-triggered one among them (+0.704
ns, from ``u_regfile.cfg_addr[9]`` to ``u_regfile.rdata[19]``), runs from
rising edge to rising edge and does not depend on the duty cycle.

5.2 Distribution
----------------

Both instances must take core_clk from one source, because the cross-trigger
is synchronous to it. The mean insertion delay of core_clk at the
registers is 3.08 ns (rev A, run r25) and 4.07 ns (rev B, run r27) at the
slow corner, and hclk's tree is balanced to it. Rev B's tree is built of
buffers alone since run r27, which made it about 1 ns deeper than rev A's. The port budgets count from
the mean clock arrival at the port registers, so the chip's clock tree should
reach both instances and their neighbours with the same latency. In scan shift
the tester drives both clock ports at 25 MHz in phase.

6. Resets
=========

The resets are listed below, with their minimum lengths (interface
specification, section 7).

============== ================ ============== ================================================================
Port           Active           Minimum length Behaviour
============== ================ ============== ================================================================
``core_rst_n`` low, async       160 ns         asserted asynchronously, released through the block's
               assertion                       synchronizer, with both clocks running. A core reset
                                               during which ``scan_mode`` changes lasts at least
                                               160 ns after the change
``hresetn``    low, released    160 ns         AHB practice, a transfer is accepted in the first hclk cycle
               on hclk                         after it rises
============== ================ ============== ================================================================

The resets may be asserted together or apart. With ``scan_mode`` high the
block's reset synchronizers are bypassed.

7. Cross-trigger
================

``xtrig_out[1:0]`` of each instance is wired to ``xtrig_in[1:0]`` of the
other. Both are synchronous to core_clk, with 7.3 ns budgets in and out. An
instance drives ``xtrig_out`` within 6.03 ns of its mean clock arrival (the
period less the 7.3 ns output budget), and the other accepts ``xtrig_in`` up
to 7.3 ns after its own, so the wire across the die and its buffers get
1.27 ns less the clock skew between the two instances. A pulse lasts one core
cycle and is latched by the receiving instance while it is armed.

8. Timing views and corners
===========================

The block is signed off at ss 1.60 V 100 C for setup and at ff 1.95 V -40 C
for hold, with 5% on-chip variation, in the modes ``func`` and ``shift``. The
timing models cover the three corners of section 2. The functional mode holds
``scan_en`` and ``scan_mode`` at 0.

9. Estimates
============

The SRAM macro has a typical Liberty only. The figures below rest on it and
are estimates.

======================================== ===============================================================
Figure                                   Basis
======================================== ===============================================================
SRAM read, A to D and port 0 read paths  Liberty delay derated by 21.1 to the slow-corner SPICE estimate
                                         of the extracted layout (Sabang-TRIG specification, section 4.2)
SRAM input setup and hold                typical Liberty, derated by 10%
SRAM precharge, minimum high pulse       SPICE estimate (specification, section 4.2)
SRAM power                               typical Liberty at every corner
block power                              sign-off power on the workload run, typical corner
======================================== ===============================================================

One risk of the macro stays open. With its extracted layout at ss 1.60 V
100 C and the port clocks high for a whole period, the SPICE estimate reads
every port 0 access right, but port 1 keeps bits that must fall from one to
zero in three of four reads, because its sense amplifier still leans towards
its last decision when it is enabled (specification, section 4.2, run
sram_whole_period). With two periods high every read was right, which the
loop cannot give. No derate covers a wrong bit, so the slow-corner lookup
read is not signed off. At tt and ff every read of that estimate is right.

10. Spare cells and metal revision
==================================

Each revision's base layers hold 33 clusters of spare cells spread over every
band and channel, with no register more than 250 um from a spare flop
(Sabang-TRIG specification, section 12). REVISION [31:24] gives the metal
revision, which is 0 in the base layers and is raised by one with each
metal-only change.

A metal-only change keeps the cells and their places, fill, pins, outline,
power grid, and the shapes on met4, met5, via3 and via4, so the chip's base
masks and the block's LEF stay as they are. It changes the netlist, the GDS
and the wiring of the changed nets, so the chip must take the block's new
GDS, netlist, SPEF and timing views with each metal revision. The spare
flops are on no scan chain.

Metal revision 1 is available for both revisions, with the changes listed
below. Its views are in ``build/metal1_a`` and ``build/metal1_b``.

=================================== ==================================================================
Item                                Metal revision 1
=================================== ==================================================================
``tx_decision[14]``                 FIRST: 1 on the SOP word of the first triggering packet after each
                                    arming (interface specification, section 5.8), at the latency and
                                    edge of the other decision bits. 0 in metal revision 0
REVISION [31:24]                    1
LEF                                 the base's pins and obstructions (supply pins listed first)
SDC                                 equal to the base's
GDS, netlist, SPEF, Liberty         new; the SPEF differs from the base's on the changed nets and
                                    their neighbours, and the Liberty has the base's pins and arcs
                                    with figures written from the changed wiring
scan                                chains and their lengths unchanged
=================================== ==================================================================

A chip that reads REVISION [31:24] can tell the two apart, and a capture
writer that ignores bit 14 works with either.

11. Compact derivative
======================

The compact derivative (Sabang-TRIG specification, section 13) is a third
hard block, ``trig_top`` of its own build, for the cost-down capture chip. It
has rev B's function with FIRST in its base layers, and REVISION reads
0x010C_100C (interface specification, section 10). Its die is 2,100.0 x
1,044.48 um (2,193,408 um2), as tall as rev A and rev B, so the decoder and
the capture writer abut its west and east edges unchanged. Its views are those
of section 2 under ``build/trig_compact/``, made by ``make compact``.

Its pins keep rev B's edges and order along each edge. The groups are listed
below, with positions as in section 3.

====== ====== ================================== ================== ===========
Edge   Layer  Ports                              Span (um)          Pitch (um)
====== ====== ================================== ================== ===========
west   met3   ``rx_*`` (46)                      y 460.70 to 583.10 2.72
east   met3   ``tx_*`` (62)                      y 438.94 to 604.86 2.72
north  met2   ``ahb_*`` (90), ``hclk``,          x 1,469.01 to      1.38
              ``hresetn``                        1,594.59
south  met2   ``core_clk``                       x 1,049.95         --
south  met2   ``core_rst_n``, ``scan_*`` (10),   x 1,518.69 to      1.84
              ``xtrig_in[1:0]``,                 1,544.45
              ``xtrig_out[1:0]``
====== ====== ================================== ================== ===========

The west pins have rev B's shapes, and the east pins rev B's layer, y
positions and depth on the edge at x 2,100.0 um, so a decoder and a capture
writer that abut rev B abut the derivative with the same wiring. The north
pins stand at three met2 tracks where rev B's stand at four.

The grid has the straps of section 4 with the met4 straps moved, so that both
supplies cross the rows of the narrower west and east bands. Their places are
listed below.

====== ===== ================ ======================== ==========
Layer  Net   Direction        First centre (um)        Pitch (um)
====== ===== ================ ======================== ==========
met4   VSS   vertical         x 17.02                  27.60
met4   VDD   vertical         x 30.82                  27.60
met5   VDD   horizontal       y 5.27                   27.60
met5   VSS   horizontal       y 19.07                  27.60
====== ===== ================ ======================== ==========

The last met4 straps stand at x 2,073.22 (VDD) and 2,087.02 um (VSS). The
met5 strap ends on the west and east edges keep rev B's y positions. The
drop analysis fed the block at the met4 ends on the north and south edges
only, as for rev A and rev B.

The configuration words are held in latches (specification, section 13.4).
They keep their values through both resets and are written only while
disarmed, as in rev B. They are not on the scan chains, which hold 2,089
flops in four chains, so the configuration is tested by writing and reading
it back over AHB. The clocks, resets, cross-trigger and timing budgets are
those of sections 5 to 8. Its core_clk needs a high phase of at least 6.11
ns and a low phase of at least 4.34 ns at the pin (section 5.1), since its
worst half-cycle path, from ``port0_read_wait[0]`` into SRAM 0's port 0
clock flop, has 0.557 ns of slack. The metal revision field reads 1 in the
derivative's base layers, and a metal-only change of the derivative raises it
to 2.

12. Memory derivative
=====================

The memory derivative (Sabang-TRIG specification, section 15) is a fourth
hard block, ``trig_top`` of its own build, for the full-size slot. It has the
compact derivative's function, and its six combiner macros are
``sky130_sram_1kbyte_1rw1r_32x256_8`` in place of
``sky130_sram_1kbyte_1rw1r_8x1024_8``. REVISION reads 0x010C_100D
(interface specification, section 11). Its outline, pins, pin order, grid
and supply pins are rev B's, so it abuts the decoder and the capture writer
exactly as rev B does. Its views are those of section 2 under
``build/trig_sram32/``, made by ``make sram32``, and the merged GDS holds the
32x256 macro's layout from the kit.

The clocks, resets, cross-trigger and timing budgets are those of sections 5
to 8. Its core_clk needs a high phase of at least 5.53 ns and a low phase of
at least 4.81 ns at the pin (section 5.1). The macro's read at ss is charged in the timing views
by a late derate on its typical Liberty, as for the other levels, with the
figure and its reason in the level's constraints. Each macro is counted at
5 mW in the drop analysis.

