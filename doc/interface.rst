.. ==============================================================================
.. interface.rst    Ports, registers and behaviour seen from outside
.. ==============================================================================

==========================================
Sabang-TRIG interface specification, rev A
==========================================

1. Overview
===========

Sabang-TRIG takes the decoded link stream on its west edge and returns the same
stream on its east edge exactly 14 core_clk cycles later. Each packet's first
word leaves with a 16-bit decision. The decision comes from 36 comparator hits
on the packet's descriptor and first four header dwords, six combiner SRAMs and
a 16-state sequencer. An AHB-Lite slave on hclk holds the configuration. This
document gives everything that can be seen at the ports and registers.
Behaviour that is marked as free may differ between implementations, and a
testbench must accept every allowed outcome.

2. Ports
========

2.1 Signal list
---------------

The ports below are grouped by edge. Every core_clk port is sampled or driven
by a register at the port.

=================== ===== ====== ========= ==========================================
Port                Dir   Width  Clock     Function
=================== ===== ====== ========= ==========================================
rx_valid            in    1      core_clk  word present
rx_data             in    32     core_clk  four byte lanes, lane i in bits 8i+7:8i
rx_k                in    4      core_clk  K flag of each lane
rx_sop              in    1      core_clk  a packet starts in this word
rx_sop_lane         in    2      core_clk  lane of the first byte
rx_eop              in    1      core_clk  a packet ends in this word
rx_eop_lane         in    2      core_clk  lane of the last byte
rx_err              in    1      core_clk  decoder error on this word
rx_proto            in    2      core_clk  protocol of the link
tx_*                out   46     core_clk  the rx fields above, 14 cycles later
tx_decision         out   16     core_clk  decision, on the SOP word only
xtrig_in            in    2      core_clk  cross-trigger pulses from the other copy
xtrig_out           out   2      core_clk  cross-trigger pulses to the other copy
core_clk            in    1      --        75 MHz core clock
core_rst_n          in    1      async     core domain reset, low active
hclk                in    1      --        50 MHz fabric clock
hresetn             in    1      hclk      AHB reset, low active, released on hclk
ahb_hsel            in    1      hclk      AHB-Lite slave select
ahb_haddr           in    16     hclk      byte address
ahb_htrans          in    2      hclk      transfer type
ahb_hwrite          in    1      hclk      write
ahb_hsize           in    3      hclk      transfer size, only 3'b010 is accepted
ahb_hwdata          in    32     hclk      write data
ahb_hready          in    1      hclk      bus ready
ahb_hreadyout       out   1      hclk      slave ready
ahb_hresp           out   1      hclk      0 OKAY, 1 ERROR
ahb_hrdata          out   32     hclk      read data
scan_en             in    1      both      scan shift enable, 0 in function
scan_mode           in    1      both      scan test mode, 0 in function
scan_in             in    4      both      scan chain inputs
scan_out            out   4      both      scan chain outputs
=================== ===== ====== ========= ==========================================

The scan ports are connected only after scan insertion. In the RTL,
``scan_out`` is driven low, and ``scan_mode`` only bypasses the reset
synchronizers.

2.2 Byte order
--------------

Lane 0 carries the earliest byte of a word. A packet's bytes are numbered from
0 in the order that they arrive. Bytes 0 to 3 form the descriptor and bytes 4
to 19 the first four header dwords. Every dword is taken little-endian, so
header dword k is ``{byte 4k+7, byte 4k+6, byte 4k+5, byte 4k+4}`` and the
descriptor is ``{byte 3, byte 2, byte 1, byte 0}``. For a packet that starts in
lane 0, each dword therefore equals a stream word.

3. Stream
=========

3.1 Latency
-----------

Every word, valid or not, appears on the east port exactly 14 core_clk cycles
after it is on the west port. A word driven on the west pins after rising edge
n is taken by the input register at edge n + 1 and is driven on the east pins
after edge n + 14. All
46 stream bits pass unchanged. ``tx_decision`` is zero on every word except one
with ``tx_valid`` and ``tx_sop`` both set.

3.2 Packets
-----------

The flags ``rx_sop``, ``rx_eop``, ``rx_err`` and ``rx_k`` are read only on
words with ``rx_valid`` set, and only such words carry packet bytes. A packet
starts at lane ``rx_sop_lane`` of its SOP word and runs through the later lanes
and later valid words. It ends with lane ``rx_eop_lane`` of its EOP word, or
just before the lane of the next SOP, whichever comes first. In a word that
holds both flags, an EOP in a lower lane than the SOP ends the previous packet.
An EOP in the same or a higher lane ends the packet that starts in that word.
Bytes that belong to no packet are ignored, and so is an EOP outside a packet.

A well-formed packet is at least 12 bytes long, and at most two idle cycles
fall between its SOP word and the word that holds byte 19.

3.3 Taken and spaced SOPs
-------------------------

A valid SOP word is taken for evaluation unless a SOP was taken in one of the
two cycles before it. A SOP that is not taken still ends the previous packet.
Its own bytes are ignored, and it receives the default decision with the
spacing bit set. Its decision edge is n + 13, as for a taken packet. The first
SOP after a core reset is always taken.

3.4 Window
----------

The window of a taken packet holds the descriptor, header dwords 0 to 3 and a
present flag for each of these 20 bytes. It is sampled from the packet's bytes
that are on the west pins in the SOP word's cycle and the seven cycles after
it. A byte that has not arrived by then, or that lies beyond the packet's end,
is absent and reads as zero. The window is incomplete when fewer than 20 bytes
are present and the packet has not ended within those eight cycles. An EOP, or
a next SOP, in the eighth cycle counts as an end. Descriptor byte 0 is always
present in a taken packet.

4. Comparators
==============

4.1 Hit slots
-------------

Each taken packet produces 36 hits, one for each slot below. Slots 34 and 35
are the spare inputs kept for rev B and are always 0 in rev A.

========= =================== =====================================================
Slots     Source              Hit when
========= =================== =====================================================
0 to 15   masked comparator m every header bit with a set mask bit equals the
                              value bit, and every header byte with any mask bit
                              set is present
16 to 27  range comparator r  the selected dword is fully present and
                              LOW <= dword <= HIGH, unsigned
28 to 30  type match t        descriptor byte 0 is present and
                              (byte 0 xor VALUE) and MASK is zero
31        protocol match      bit ``rx_proto`` of PROTO_MATCH is set, with
                              ``rx_proto`` taken from the SOP word
32        stream error        ``rx_err`` is set on any word, among the window's
                              eight cycles, that holds a byte of the packet
33        K character         ``rx_k`` is set on any present window byte
34, 35    spare               never
========= =================== =====================================================

A masked comparator with an all-zero mask always hits. The range select takes
header dwords 0 to 3 for codes 0 to 3 and the descriptor for code 4. Codes 5
to 7 never hit.

4.2 Groups
----------

The hits form six groups of six. Group g holds slots 6g to 6g+5, with slot 6g
in bit 0, and addresses combiner SRAM g.

5. Combiner and sequencer
=========================

5.1 Lookup
----------

For an evaluated packet, SRAM g is read at address ``{state, group g hits}``,
that is 64 times the current state plus the group's six hit bits. Its eight
data bits are events 8g to 8g+7. No lookup is made while the block is
disarmed.

5.2 Rules
---------

Each of the 16 states has four rules, held in the RULE registers. When a
packet is evaluated, the lowest-numbered enabled rule of the current state
whose condition holds fires. The condition is the AND of two operands, each
optionally inverted. The rule word is laid out as follows.

======= =========== ============================================================
Bits    Field       Meaning
======= =========== ============================================================
5:0     SEL_A       operand A, by the codes of 5.3
6       INV_A       invert operand A
12:7    SEL_B       operand B
13      INV_B       invert operand B
17:14   NEXT        next state
18      TRIGGER     set the decision's trigger bit and the triggered status
19      DROP        decision keep bit is 0 (else 1)
20      SLICE       set the decision's slice bit
22:21   COUNT_SEL   counter that the rule acts on
23      COUNT_INC   add 1 to that counter, saturating at 0xFFFF_FFFF
24      COUNT_CLR   clear that counter; wins over COUNT_INC
25      TIMER_SEL   timer that the rule acts on
26      TIMER_GO    clear that timer and start it
28:27   XTRIG       pulse these ``xtrig_out`` bits
30:29   reserved    read 0
31      ENABLE      the rule takes part
======= =========== ============================================================

If no rule fires, the state is unchanged and no action is taken.

5.3 Operand codes
-----------------

The operand codes are listed below. Codes 57 to 62 read 0.

========= ===========================================================
Code      Operand
========= ===========================================================
0 to 47   event e, bit e mod 8 of SRAM e div 8's lookup
48 to 51  counter k expired: COUNTER k >= COUNTER_LIMIT k
52, 53    timer j expired (5.5)
54, 55    cross-trigger j latched (5.6)
56        the packet's window is incomplete
63        always 1
========= ===========================================================

5.4 Counters
------------

A counter changes only when a rule that names it fires, and when the block is
armed, which clears it. A rule's counter action is made at the edge after its
decision edge, so a read may see the value from before it. An evaluation sees
each counter as the evaluations before it left it.

5.5 Timers
----------

A timer is cleared and stopped when the block is armed. A fired rule with
TIMER_GO clears the selected timer and starts it at that packet's decision
edge t. A running timer adds 1 at every core_clk edge at which the block was
armed just before the edge, saturating at 0xFFFF_FFFF, and holds its value while disarmed. An
evaluation whose decision edge e satisfies e - t >= TIMER_LIMIT + 2 sees the
timer expired. A stopped timer is never expired.

5.6 Cross-trigger
-----------------

``xtrig_out[j]`` is a one-cycle pulse, driven in the same cycle as the
``tx_sop`` word of the packet whose fired rule had XTRIG bit j set.

A pulse on ``xtrig_in[j]`` while armed sets latch j, and latch j stays set
until the next evaluation has used it. If the pin is driven high after edge
n - 1, the port register takes it at edge n, the latch is set at edge n + 1, and it is read by evaluations whose
decision edge is n + 2 or later. Each evaluation clears both latches at its
decision edge, except that a latch set at that same edge stays set. Arming
clears both latches, and a pulse whose latch edge is the arming edge is lost.
A pulse whose latch edge is the disarming edge sets the latch.
Pulses are ignored while disarmed.

5.7 Arming
----------

CTRL is the only register that may be written while armed, and it is reset
by the core reset. Writing 1 to CTRL.ARM arms the block at the edge that
performs the write.
That edge sets the state to 0, clears the counters, timers, cross-trigger
latches and STATUS.TRIGGERED. Writing ARM = 1 while armed does not arm again.
DEFAULT_KEEP takes the written value at every CTRL write. Writing ARM = 0
disarms at the edge that performs the write and keeps the state, counters and
timers for reading.

A taken packet passes its address, event and decision stages at edges
n + 11, n + 12 and n + 13, where its SOP word is driven on the west pins after
edge n.
It is evaluated when the arming edge comes before its address edge and the
disarming edge, if any, comes after its decision edge. Every other packet,
including one between those stages when arming or disarming happens, gets the
default decision and changes no state, counter, timer or latch.

5.8 Decision
------------

The decision travels on the SOP word. Its fields are listed below.

====== ============ ================================================================
Bits   Field        Value
====== ============ ================================================================
0      KEEP         evaluated and a rule fired: not DROP; otherwise CTRL.DEFAULT_KEEP
1      TRIGGER      the fired rule's TRIGGER
2      SLICE        the fired rule's SLICE
3      EVALUATED    the packet was evaluated (5.7)
4      SPACING      the SOP was not taken (3.3)
5      INCOMPLETE   the window was incomplete (3.4), for taken packets
6      FIRED        a rule fired
7      XTRIG        the fired rule had a nonzero XTRIG field
9:8    RULE         index of the fired rule, else 0
13:10  STATE        state after the evaluation, else 0
14     FIRST        TRIGGER, where STATUS.TRIGGERED was clear just before the
                    packet's decision edge (metal revision 1 and later; 0 in
                    metal revision 0)
15     reserved     0
====== ============ ================================================================

The default decision has KEEP from CTRL.DEFAULT_KEEP as held just before
the packet's decision edge, SPACING and INCOMPLETE as above, and every other
bit 0. For an evaluated packet with no rule fired, STATE is the unchanged
current state.

FIRST marks the packet that sets STATUS.TRIGGERED. It is 1 on the SOP word of
the first evaluated packet after arming whose fired rule has TRIGGER, and 0 on
every other word. Arming clears STATUS.TRIGGERED, so the first trigger after
each arming has FIRST. Disarming keeps STATUS.TRIGGERED, and a packet that is
not evaluated has TRIGGER 0 and so FIRST 0. FIRST has the latency of the other
decision bits. Software reads REVISION [31:24] to learn whether bit 14 is FIRST
(1 or more) or reserved (0).

6. Registers
============

6.1 Access
----------

The slave accepts a transfer when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. It answers IDLE and BUSY transfers with a
zero-wait OKAY. Every accepted transfer must be a word (``ahb_hsize`` 3'b010)
at an address with bits 1:0 zero, or it completes with ERROR and has no
effect. Accepted transfers insert wait states while the request crosses to
core_clk and back. The number of wait states is free, from 1 to 24 in normal
operation. ERROR takes the two cycles that AHB-Lite requires.

While disarmed, every write is performed. While armed, a write to CTRL is
performed and every other write completes with ERROR and has no effect. Armed
means armed at the core edge that performs the transfer. Reads are allowed at
any time. A read returns one consistent 32-bit value taken at one core edge.
Writes to read-only and reserved addresses are ignored, and reserved and
unmapped addresses read 0.

6.2 Register map
----------------

The register map is listed below. Addresses are byte addresses, and cfg marks
configuration words, which have no reset and are undefined after power-up.

=================== =============== ==== =====================================================================
Address             Register        Type Contents
=================== =============== ==== =====================================================================
0x0000              ID              RO   0x5452_4947
0x0004              REVISION        RO   [7:0] 0x0A for rev A, [15:8] number of masked comparators, [23:16] 12,
                                         [31:24] metal revision: 0 in the base layers, 1 with FIRST (5.8);
                                         the compact derivative reads [7:0] 0x0C and [31:24] 1 (section 10),
                                         the memory derivative [7:0] 0x0D and [31:24] 1 (section 11)
0x0008              CTRL            RW   [0] ARM, [1] DEFAULT_KEEP, reset value 0x2
0x0010              STATUS          RO   [3:0] STATE, [4] ARMED, [5] TRIGGERED, [7:6] cross-trigger latches
0x0020 + 4k         COUNTER k       RO   counter k, k = 0 to 3
0x0030 + 4j         TIMER j         RO   timer j, j = 0 and 1
0x0040 + 4k         COUNTER_LIMIT k cfg  32-bit limit
0x0050 + 4j         TIMER_LIMIT j   cfg  32-bit limit
0x0060 + 4t         TYPE_MATCH t    cfg  [7:0] VALUE, [15:8] MASK, t = 0 to 2
0x006C              PROTO_MATCH     cfg  [3:0] one bit for each rx_proto value
0x0100 + 16s + 4r   RULE s, r       cfg  rule r of state s (5.2)
0x0200 + 16r        RANGE r         cfg  +0 LOW, +4 HIGH, +8 SELECT [2:0], r = 0 to 11
0x0400 + 64m        MASK_CMP m      cfg  +4d VALUE dword d, +16+4d MASK dword d, m = 0 to 15, d = 0 to 3
0x0800 to 0x08FC    reserved        --   held for rev B, reads 0, writes ignored
0x1000 + 4096g + 4a SRAM g entry a  cfg  [7:0] entry a, a = 0 to 1023, g = 0 to 5
=================== =============== ==== =====================================================================

Bits that a register does not define read 0. The metal revision is 0 in the
base layers of each revision and is raised by one with each metal-only change
of that base (Sabang-TRIG specification, floorplan and clocking, section
12.5). A configuration word reads back the value written.

7. Resets
=========

7.1 Core reset
--------------

``core_rst_n`` is asserted asynchronously and must stay low for at least
160 ns, which is 12 core_clk and 8 hclk cycles, with both clocks running. A
core reset during which ``scan_mode`` changes lasts at least 160 ns after
the change. If it rises before edge r, the core registers leave reset at
edge r + 1, and the input register first takes a word at edge r + 2 (the
word driven after edge r + 1). During the reset the east outputs and
``xtrig_out`` are 0, and they stay 0 until that first word arrives 14 cycles
later. The reset disarms the block and clears the state, counters, timers,
latches and status. Configuration words and SRAM contents are kept, except a
write in flight.

7.2 AHB reset
-------------

``hresetn`` is released synchronously to hclk and must stay low for at least
160 ns (8 hclk cycles). From the first hclk edge at which it is low until it
rises, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` OKAY. The slave accepts a
transfer in the first cycle after it rises. The core keeps filtering.

7.3 Resets and transfers
------------------------

While the core domain is in reset as seen from hclk, every accepted transfer
completes with ERROR. The hclk side sees the core leave reset at most five
hclk edges after ``core_rst_n`` rises, and sees it enter reset within the same
bound after it falls. A transfer accepted after ``core_rst_n`` falls completes
with ERROR and has no effect. A transfer accepted at one of the first five
hclk edges after ``core_rst_n`` rises may complete with ERROR and no effect.
One accepted later is performed. A transfer in flight when either reset is
asserted may or may not have been performed, whatever its response, and is
never performed in part. The resets may be asserted together or apart, in any
order.

8. Conflicts
============

The cases below are the ones where two requests meet on one resource, with
the outcome of each.

==================================================================== ================================================================================================
Case                                                                 Outcome
==================================================================== ================================================================================================
read of COUNTER, TIMER or STATUS while the sequencer updates it      the value held at one core edge, before or after the update (free)
configuration write while armed                                      ERROR, no effect
CTRL write while a packet is between its address and decision stages the packet is evaluated only as 5.7 allows
SRAM write and lookup on one word                                    cannot happen, because SRAM writes need the block disarmed and no lookup is made then
SRAM read-back and lookup on one word                                both return the stored entry
configuration write while disarmed and a packet in flight            the comparators may use old or new values (free), and the packet is evaluated only as 5.7 allows
CTRL.DEFAULT_KEEP write and a packet                                 the value held just before the packet's decision edge
cross-trigger pulse at an evaluation's decision edge                 the latch stays set for the next evaluation
core reset during a transfer                                         7.3
AHB reset during a transfer                                          7.3
==================================================================== ================================================================================================

9. Rev B
========

Rev B is rev A with two counted comparators added. Its ports, stream timing,
latency and every rev A register are unchanged, and REVISION [7:0] reads
0x0B.

9.1 Counted comparators
-----------------------

Counted comparator c (c = 0 and 1) drives hit slot 34 + c. It matches a
taken packet's window under its mask by the masked comparator's rule (4.1)
and keeps a 16-bit COUNT of its counted matches. A match is counted when the
block is armed just before the packet's hit edge n + 10, where n is the edge
after which the SOP word is driven on the west pins. The counted match that
brings COUNT to TARGET sets the hit and returns COUNT to 0, so the comparator
hits on match N, 2N, 3N and so on for TARGET = N. Every other counted match
adds 1 to COUNT, and the slot does not hit. A match that is not counted
leaves COUNT as it is and does not hit. COUNT takes the value that a counted
match leaves at edge n + 11, one edge after the hit edge, so a read may see
the value from before it.

The cases at the edges of the range are listed below.

=============================== =================================================================
Case                            Outcome
=============================== =================================================================
TARGET = 1                      every counted match hits, and COUNT stays 0
TARGET = 0xFFFF                 match 65,535 hits, and COUNT runs from 0 to 0xFFFE
TARGET = 0                      the slot never hits, and COUNT saturates at 0xFFFF
=============================== =================================================================

Arming clears COUNT at the edge that writes CTRL.ARM, as it clears the
counters (5.7). Disarming keeps COUNT for reading, and a later arming clears
it again, so a count never runs across a disarm and re-arm. The core reset
clears COUNT. VALUE, MASK and TARGET are configuration words, written only
while disarmed and kept through either reset. A packet that is counted and
then not evaluated, because the block is disarmed between its hit and
decision edges, keeps its count.

9.2 Registers
-------------

The counted comparators take the first 128 bytes of the block reserved in
rev A, as listed below. The rest of that block still reads 0 and ignores
writes.

=================== =============== ==== =====================================================================
Address             Register        Type Contents
=================== =============== ==== =====================================================================
0x0800 + 64c + 4d   CNT_VALUE c, d  cfg  VALUE dword d, d = 0 to 3, c = 0 and 1
0x0810 + 64c + 4d   CNT_MASK c, d   cfg  MASK dword d
0x0820 + 64c        CNT_TARGET c    cfg  [15:0] TARGET
0x0824 + 64c        CNT_COUNT c     RO   [15:0] COUNT, reset 0
0x0828 to 0x083C,   reserved        --   read 0, writes ignored
0x0868 to 0x08FC
=================== =============== ==== =====================================================================

A read of CNT_COUNT while a match is counted returns the value held at one
core edge, before or after the update (free).

10. Compact derivative
======================

The compact derivative is rev B with FIRST (5.8) in its base layers, in a
narrower outline. Its ports, stream timing, latency, decision bits and
registers are those of rev B with metal revision 1, and REVISION reads
0x010C_100C: [7:0] 0x0C, [15:8] 16 masked comparators, [23:16] 12 and
[31:24] 1. The metal revision is 1 in the derivative's base layers and is
raised by one with each metal-only change of the derivative's base, so it
never reads like rev B's.

A configuration word takes the write data as they stand in the half period
after the write edge, where rev A and rev B take them at the edge. The bridge
holds the data for the whole transfer, so a write reads back the value
written, as in rev B. Configuration is written only while disarmed, as in
every revision.

11. Memory derivative
=====================

The memory derivative is the compact derivative's function with another
combiner macro, ``sky130_sram_1kbyte_1rw1r_32x256_8``, in rev B's outline.
Its ports, stream timing, latency, decision bits and registers are those of
the compact derivative, and REVISION reads 0x010C_100D: [7:0] 0x0D, [15:8]
16 masked comparators, [23:16] 12 and [31:24] 1. The metal revision is 1 in
the derivative's base layers and is raised by one with each metal-only
change of its base.

A group's 1,024 table entries keep their AHB addresses, one 8-bit entry per
32-bit word. A read of an SRAM window takes one more core_clk cycle inside the
transfer than in the other revisions, which stays inside the range of section
6.1. Configuration and the tables are written only while disarmed, as in every
revision.

