.. ==============================================================================
.. r27_revb_buffer_tree.rst    Rev B respun on a clock tree of buffers
.. ==============================================================================

=====================================================================
Run r27: rev B's SRAM port clock windows closed at their cause
=====================================================================

Release 1.3 signed off both revisions, but rev B's own clock check missed two
of its 24 windows at ss: the port 1 clocks of SRAMs 2 and 3 fell 0.371 and
0.387 ns after the earliest of their capture registers, against the 0.3 ns
of the read budget (plan, section 4.2; run r25, section 4). This run found
the cause on the tree databases, changed how rev B's tree is built, rebuilt
both revisions and signed rev B off again. Rev A's base is that of release
1.3, byte for byte.

1. Cause
========

The tree databases of run r25 (``4_1_cts.odb``, ``make tree-cells``, and the
tree step's log) give:

================================ ===================== =====================
Item                             Rev A, r25            Rev B, r25
================================ ===================== =====================
sinks of core_clk                9,061                 9,641
of them spare flops              33                    33
tree cells                       964 buffers           416 buffers, 849
                                                       inverters
cells at the leaf nets           581 buffers           234 buffers, 508
                                                       inverters
cell above each port clock       a buffer, 12 of 12    an inverter, 12 of 12
inverter (its leaf)                                    (clkinv_16, clkinv_8,
                                                       inv_16, inv_4, inv_1)
tree's own note                  CTS-0934: keeps to    none
                                 the buf_1 family
deepest leaf net                 level 11              level 12
latency at ss (tree step)        2.79 to 2.89 ns       2.66 to 2.75 ns
================================ ===================== =====================

Each counts the cells that drive a clock net, the SRAM port clock inverters
and clock gates apart. The twelve port clock chains of rev B read, from the
macro pin up, ``clkbuf_4 < dfxtp_2 < clkinv_2 < (leaf inverter) < ...``; at
SRAMs 2 and 3 the port 1 inverters hung on level 7 nets of the tree, under a
``clkinv_16`` and a ``clkinv_8`` leaf whose inverting partner was the
``inv_2`` four levels up (``clkinv_16 < buf_16 < buf_1 < buf_16 < inv_2``).

The tree builder picks buffers and inverters from the libraries by its own
estimate of cost, unless it is given the cells. In run r25 it kept rev A's
tree to the buf_1 family and mixed inverters into rev B's. The spare flops
added 33 sinks to each revision, which moved the placement but did not
decide this: the trees of run r24, without spares, also held inverters in
both revisions, but buffers above all twelve port inverters. Above a leaf
inverter the clock has the other polarity, so ``cts_repair.tcl``, which
hangs each port clock inverter on the net above its leaf buffer, only warned
(FLW 944, twelve times in rev B's log) and left every rev B port clock at
leaf level, a leaf stage later than section 4.2 places it. Two of the twelve
then fell more than 0.3 ns after their capture registers.

2. Candidates, judged on rev B's tree database
==============================================

Each variant was built from rev B's placed database of run r25 and judged
with the clock report on the tree database (placement wires) before any
routing. Two were routed to read sign-off's timing (``--only
slack,clocks,electrical,parasitics``).

================================================= ==================== ============================================
Variant                                           Port windows at ss   Result
                                                  (tree database)
================================================= ==================== ============================================
as in run r25 (free cells)                        -0.087 to +0.266 ns  leaf inverters; routed 0.387 ns, miss
tree without inverters (``-no_inverters``;        -0.446 to -0.187 ns  1,463 cells, latency 4.16 to 4.30 ns;
the builder took the clkbuf_1 family)                                  routed: setup +0.464 ns, port register
                                                                       skew 228 ps, utilization 45.2%
tree of the buf_1 family (``-buf_list``)          -0.620 to -0.133 ns  1,567 cells, latency 3.63 to 3.77 ns;
                                                                       routed: setup +0.625 ns, port skew
                                                                       152 ps, utilization 44.8% (taken)
buffers at the sink clusters only                 --                   the port inverters still hung under
(``-sink_clustering_buffer``)                                          clkinv_16, and the flow stopped (FLW 944)
a flow-owned leaf buffer in front of each port    --                   the tree builder removed it with the old
inverter before the tree                                               buffers; the tree equalled run r25's
tap inverter on the leaf inverter's input         -0.062 to +0.257 ns  no gain: a leaf inverter is one fast stage
tap inverter two stages up, beside the port       +1.038 and +1.047 ns a long branch on an upper net delayed its
inverter                                          at SRAMs 2 and 3     subtree; core_clk spread 0.92 ns
tap inverter two stages up, beside the parent     +0.481 and +0.528 ns the long wire moved to the tap's output
================================================= ==================== ============================================

A tree of buffers is the fix at the cause: it is what section 4.2 assumes,
each port clock inverter then climbs a buffer (two stages) as on rev A, and
no cell is added to the netlist. Of the two such trees, the buf_1 family is
the one that rev A's builder chose by itself, and it kept more of rev B's
margins. Taps, which need no other tree, gained nothing one stage up and
broke the tree two stages up. An RTL change (a port clock flop that needs no
inverter) was not tried: it would have been a change after freeze in both
revisions, and rev A's base was to stay.

Rev A's tree with any of the options would have changed: ``-no_inverters``
gave 767 clkbuf cells at 3.04 to 3.15 ns, ``-buf_list`` with the buf_1
family 882 cells at 3.33 to 3.43 ns, ``-sink_clustering_buffer`` 1,148
cells. Rev A therefore keeps its free tree.

3. Changes
==========

* Specification (plan, section 9, commit ``500d28e``): every leaf above a
  port clock inverter is a buffer; rev B's tree is built from the buf_1
  family; rev A keeps its release 1.3 tree; the flow stops on any other
  port leaf.
* Flow (``a546a9d``): ``CTS_BUFFER_CELLS`` names the buf_1 family for rev B
  and is empty for rev A (``flow/config.mk``); ``CTS_ARGS`` passes it as
  ``-buf_list`` (``tools/trig.mk``, ``9bcaee3``). ``cts_repair.tcl`` now
  stops with FLW 944 where a port leaf is not a buffer, and logs each move
  with its leaf cell (FLW 948). ``make tree-cells`` prints the tree's cells,
  leaf cells and port clock chains.
* No RTL, wrapper, constraint or limit changed.

FLW 944 as an error was seen to stop the flow on a bad input: rev B's tree
with free cells, as in run r25, stopped with ``the port clock inverter of
u_combiner.g_sram[0].u_sram.u_macro/clk0 hangs on a leaf driven by
sky130_fd_sc_hd__inv_1, not a buffer``, and with ``-sink_clustering_buffer``
on ``... sky130_fd_sc_hd__clkinv_16``.

4. Results
==========

Rev A was rebuilt from synthesis at ``a546a9d``: its final DEF is
byte-identical to release 1.3's (SHA-256 ``fe7cc3a7...``), so its sign-off
of run r25 and the metal trial of run r26 stand on it. Rev B's final DEF is
``a79a36ac...``.

Rev B's tree (``make tree-cells`` on the tree database): 1,567 buffers of
the buf_1 family and no inverter; 998 leaf nets, all driven by buffers; the
deepest leaf net at level 14. All twelve port clock inverters moved one
level up, above leaf buffers (``buf_12`` four times, ``buf_8`` four times,
``buf_1``, ``buf_4``, ``buf_6``, ``buf_16``; FLW 948).

The project's clock check on the routed layout, with sign-off's parasitics,
one corner a session (``make revb-checks``), read start against the earliest
capture register's edge (limits -1.0 and +0.3 ns):

========= ====== ============ ============ ============ ============
SRAM      Port   ss, r25      ss, r27      ff, r25      ff, r27
========= ====== ============ ============ ============ ============
0         0      -0.165       -0.641       -0.082       -0.150
0         1      +0.023       -0.620       -0.019       -0.154
1         0      -0.212       -0.691       -0.069       -0.171
1         1      +0.141       -0.438       +0.005       -0.098
2         0      -0.054       -0.918       -0.036       -0.238
2         1      **+0.371**   -0.586       +0.070       -0.148
3         0      -0.045       -0.622       -0.038       -0.136
3         1      **+0.387**   -0.504       +0.068       -0.155
4         0      -0.028       -0.494       -0.020       -0.105
4         1      +0.031       -0.659       -0.032       -0.160
5         0      -0.166       -0.626       -0.069       -0.158
5         1      +0.155       -0.558       +0.012       -0.125
========= ====== ============ ============ ============ ============

All 24 windows pass at each corner (``CLOCK CHECK PASS`` twice); the next
rising edge comes at least 5.69 ns after the latest capture register (limit
1.0). Rev A's windows of run r25 lie from -0.685 to -0.099 ns at ss. Rev B's
port clocks now fall earlier than rev A's, because the buffer tree's leaf
stage is slower; the earliest, SRAM 2's port 0 at -0.918 ns, is 0.082 ns
inside the lower limit.

``signoff run signoff/trig_revb.toml --record`` on rev B's layout of
``a546a9d``: **SIGNOFF PASS**, 30 checks passed (frozen outline, pins and
pin order against rev A's final DEF: 0 changes each). Every own check
passes: clock check, placed-design and floorplan check with spares (33
clusters, farthest register 228.8 um from a spare flop), equivalence of the
placed netlist, scan shift (2,685 cycles), four-state run.

Excerpts of the sign-off report (``build/signoff/trig_revb``)::

  PASS  frozen       3 of 3 items passed
  PASS  slack        48 of 48 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  setup/func/ss_100C_1v60 0.62472 ns (at least 0), u_regfile.cfg_addr[4]$_DFFE_PP_/Q to u_regfile.rdata[28]$_DFFE_PP_/D
  hold/func/ff_n40C_1v95 0.085381 ns (at least 0), u_sequencer.u_rule_table.g_word[11].u_word.q[6]$_DFF_P_/Q to ...g_word[9].u_word.q[7]$_DFF_P_/SCD
  port_skew/func/ss_100C_1v60/core_clk 0.15238 ns (at most 0.5), u_cmp_bank.hit_token$_DFF_P_/CLK at 4.22, mean 4.068
  slew/func/tt_025C_1v80 117.76 ps (at most 150), 0 of 9743 pins over
  SIGNOFF PASS trig_revb: 30 passed; not applicable: rebuilt, levels, faults, record

================================== ================ ================
Figure                             Rev B, r25       Rev B, r27
================================== ================ ================
setup, func, ss                    +0.977 ns        +0.625 ns
hold, ff, func and shift           +0.079 ns        +0.085 ns
setup, shift, ss                   +4.15 ns         +3.80 ns
port register skew, ss             115 ps           152 ps
clock slew, typical                117.0 ps         117.8 ps
mean core_clk latency, ss          2.91 ns          4.07 ns
static drop, VDD                   0.24%            0.24% (4.3 mV)
power, workload run                49.7 mW          50.1 mW
utilization, placed / routed       41.9% / 44.6%    41.9% / 44.8%
spare reach                        228.8 um         228.8 um
mutants                            28/30, 19/20     28/30, 19/20
coverage, lines / branches         100% / 98.9%     100% / 98.9%
DRC, LVS, antennas                 0, pass, pass    0, pass, pass
================================== ================ ================

5. Margins that moved
=====================

The issue asked that rev B's other margins stay at least where run r25 left
them. Four did not, and are listed here as misses:

* Setup fell from +0.977 to +0.625 ns. The worst path is again a register
  file read (``u_regfile.cfg_addr[4]`` to ``u_regfile.rdata[28]``). Its
  capture register's clock comes 0.39 ns before the launch register's
  (0.27 ns in run r25), since the buffer tree is up to two levels deeper,
  and its data path, repaired again after the new tree, is 0.35 ns longer.
  The half-cycle paths into the port clock flops come next (+0.808 ns), now
  that the port clocks sit one level up.
* Port register skew rose from 115 to 152 ps (specification 300 ps,
  sign-off's limit 0.5 ns at ss) and clock slew from 117.0 to 117.8 ps
  (limit 150 ps), both from the deeper tree.
* Routed utilization rose from 44.6% to 44.8%: the buffer tree has 302 more
  cells than run r25's mixed tree.

Two attempts to win setup back were made on this tree, and neither was
taken:

* The routed ECO with a setup margin of 1.0 ns in place of 0.53 reached
  +1.001 ns on its own extraction, but its route then overflowed and it
  stopped with two slew misses after its second round.
* The repair after the tree with a setup margin of 0.9 ns
  (``SETUP_SLACK_MARGIN``; 0.967 ns on placement wires) gave, routed and
  timed by sign-off (``--only slack,clocks,electrical,parasitics``), setup
  +0.867 ns but hold +0.043 ns, port register skew 210 ps, clock slew
  120.9 ps and routed utilization 45.0%: worse than the layout taken on
  every margin but setup.

The duty-cycle bound of the integration notes follows the new figure: core_clk's high phase must be at least 5.9 ns (was
5.8).

6. Not checked
==============

* The SRAM read at ss stays open (``sram-read-estimate``), unchanged.
* The port clock windows are judged by the project's own script on
  sign-off's parasitics, one corner a session; sign-off itself times the
  reads and passes them.
* Rev A's tree keeps free cells. The flow's stop on a non-buffer port leaf
  guards a rebuild of rev A; a rebuild from changed RTL may need
  ``CTS_BUFFER_CELLS`` too.
