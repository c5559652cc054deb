.. ==============================================================================
.. design_review.rst    Design review findings, fixes and their tests
.. ==============================================================================

=========================
Sabang-TRIG design review
=========================

Every fault found in the plan's two reviews (R1 to R11, then S1 to S6), while
the specification was written (O1), in the review of the SRAM port clocks
after rev A freeze (P1 to P4), in the review of the precharge amendment
after release 1.1 (Q1 to Q4), in the review of the compact derivative
after release 1.4 (C1 to C5), in the review of the other-memory gate
after release 1.5 (M1 to M5) and in the review of the memory derivative
after release 1.5.1 (N1 to N5, whose serious findings that review names S1
and S2) is listed below, with its fix, now in the
Sabang-TRIG specification or the interface specification, and the test or run
that covers it.

=== ============================================== ======== ============================================== ====================================
Id  Failing case                                   Severity Fix                                            Covered by
=== ============================================== ======== ============================================== ====================================
R1  With the window taken at stage 7, a packet     serious  Window sampled at stage 9 from the buffer      header run (idle cycles inside the
    with its SOP in lane 1, 2 or 3 lost part of             merged with I, up to two idle cycles before    header, every SOP lane)
    header dword 3 after a single idle cycle among          the word with byte 19, incomplete-window bit
    its first six words, and a USB 2.0 high-speed           (specification 3.3).
    stream never filled the window.
R2  Arming while a packet was between its address  serious  No lookup while disarmed. The arming edge sets arming run (arm and disarm written
    and decision stages evaluated it with state             state 0 and clears counters and timers, and    at each stage of a packet in flight)
    0's rules on events read for the old state,             only a packet looked up after it is evaluated
    and a counter flag registered before the clear          (specification 5.2).
    fired a trigger.
R3  With hresetn released through two more flops,  serious  The AHB front end uses hresetn directly, as    resets run (transfer in the first
    the AHB front end stayed in reset while the             released by the fabric (specification 6.3).    hclk cycle after hresetn rises)
    master started its first transfers, which
    completed with OKAY and were lost.
R4  A reset on one side of the bridge cleared the  serious  Payload and read-data registers have no reset, resets run (each reset in each cycle
    payload while the other side sampled it, so             each reset clears only its own flag, and a     of a read and a write transfer)
    the core performed a write of mixed address             transfer in flight is performed whole or not
    and data bits.                                          at all (specification 6.3, interface
                                                            specification 7.3).
R5  The comparator band, 350 um wide, held about   serious  Each band sized from its own cell area to at   placement run: per-band utilization
    57% of the cells and reached 70% at rev A and           most 60% at rev B (specification 7.2).         script and congestion map
    77% at rev B.
R6  The half-cycle SRAM read had no slow-corner    serious  V registers at the read pins, every read       SPICE estimate of the read (runs
    margin. The Liberty is typical only, and a              figure marked as an estimate, and the          sram_read and sram_port_clock), and
    related macro's files slow its read about 13            slow-corner read estimated from the SPICE      sign-off timing of the A to V paths
    times at 100 C.                                         netlist. That estimate missed the half cycle   with the read derate of P4
                                                            once array wiring was counted, so each SRAM
                                                            port now has its own gated, inverted clock
                                                            and a whole cycle to read (specification
                                                            4.2).
R7  The stage map ended the buffer writes at stage minor    Words numbered from the SOP word, and X loaded header run (every SOP lane without
    6 while byte 19 of a packet starting in lane 1          from the buffer merged with I (specification   idle cycles)
    to 3 was still in I, so 1 to 3 header bytes             3.1).
    were lost.
R8  In shift mode the hclk to core_clk paths are   minor    hclk tree balanced to core_clk's insertion     shift-mode timing run
    single-cycle paths, and the short hclk tree             delay, and both clocks timed together in shift
    against the long core_clk tree gave hold                (specification 6.5, 9).
    misses of several hundred ps.
R9  The loop wires were 1,000 to 1,360 um rather   minor    Loop wires budgeted at their length, 10 um     floorplan check script
    than 900, the bands and columns summed to more          halos inside the band widths, column B turned
    than the core, a default halo of 40 um would            MY and R180 (specification 7.3, 10).
    have closed the channels, and column B's port
    0 faced the densest band.
R10 The only supply pins were met5 strap ends on   minor    Strap ends on all four edges, and the drop     drop analysis fed at north and south
    the west and east edges, where the decoder and          analysis fed only at the north and south ends  strap ends
    the capture writer abut.                                (specification 8).
R11 Counting a 4 ns insertion delay into the       minor    Port budgets count from the mean clock arrival sign-off timing report of the port
    cross-trigger output budget left 0.15 ns.               at the port registers, and the timing table    paths
                                                            lists the port paths (specification 10). No
                                                            limit changed.
S1  An SRAM clocked 1.5 ns early makes its read    serious  No useful skew. With the port clocks of P2,    clock check on the sign-off
    data unknown 1 ns after its next rising edge,           the data hold until the pulse half a cycle     parasitics (each port clock is
    0.5 ns before V samples it, while timing                after V samples, and the read may start at     core_clk inverted, and its read
    analysis counts the skew as slack.                      most 0.3 ns after V's clock edge               starts at most 0.3 ns after its
                                                            (specification 4.2, 9).                        capture registers' edge)
S2  The core reset reached the AHB response and    serious  The hclk side sees the core reset through two  resets run (each reset alone and
    state flops asynchronously, so a reset edge             flops on both edges and ends transfers with    together, at the minimum length, in
    inside their setup window could corrupt                 ERROR meanwhile. The core side needs no view   each cycle of a transfer)
    ahb_hreadyout or ahb_hresp in the middle of a           of hresetn (specification 6.3).
    transfer.
S3  A core reset asserted asynchronously on the    serious  Those flops take a synchronous reset           placed-design check (every SRAM
    flops that drive SRAM pins and clock-gate               synchronized on both edges, and the rest of    input and clock-gate enable traced
    enables changed them inside their sampling              the core keeps the asynchronous one. Both are  to its flops), and resets run
    window, which could corrupt SRAM words and              bypassed in scan_mode (specification 6.3).     (configuration and SRAM contents
    clock a configuration word.                                                                            read back after each reset)
S4  At 1,073 um height and the plan's band widths, serious  Core height 1,014.56 um, width from the        placement run: per-band utilization
    the comparator band reached 66% at rev B and            measured area at 42%, and the added 125 um     script and congestion map, and
    the sequencer band 69% at rev A, and the west           given to the comparator and sequencer bands    floorplan check script
    and east bands could not give the 75 um                 (specification 7.1, 7.2).
    needed.
S5  A cross-trigger pulse that arrived while no    serious  Each pulse is latched while armed until the    sequencer run
    packet was at its decision stage was never              next evaluation uses it. A pulse at an
    seen by a rule and was lost.                            evaluation's clearing edge stays latched, and
                                                            arming clears the latches (specification 5.1,
                                                            interface specification 5.6).
S6  With a present bit for each dword and absent   serious  A present bit for each of the 20 bytes. A      malformed run (short packets, early
    bytes read as zero, a masked comparator                 masked comparator misses if a byte under its   EOP) and header run
    matched zero values on header bytes of a short          mask is absent, and a range comparator misses
    packet that never arrived.                              unless its dword is fully present
                                                            (specification 3.3, interface specification
                                                            4.1).
O1  With two window buffers and SOPs in cycles 0,  serious  Three window buffers used in turn by taken     workload run (SOPs every three
    3 and 6, the third packet writes its                    SOPs. A buffer is next used by the third taken cycles in every lane) and header run
    descriptor into the first packet's buffer at            SOP after its own, which writes first at edge
    edge 8, one edge before that window is sampled          11 or later (specification 3.3).
    at edge 9.
P1  At tt with array wiring the second read        serious  None in the clocking, since the sense enable   SPICE run sram_port_clock (tt, ss
    returned the first word, because the sense              is self-timed from the falling edge. The case  and ff, with and without wiring,
    amplifier still held its last decision when it          is rerun at every corner after a park and      both ports, both bit directions):
    was enabled. A parked port discharges its bit           stays an open risk of the macro until every    open where a case reads the old
    lines further.                                          case returns the new word (specification       word
                                                            4.2).
P2  A port parked low after an access keeps its    serious  One pulse with the select off after each       assertions port0_parked,
    row open, so a later port 0 write into that             port 0 access and after port 1's last lookup   port1_disarmed, write_apart,
    row fights the port 1 access device, and at             once disarmed (Q1), and the port clocks held   port0_reset and port1_reset and the
    power-up about half the ports park selected.            high in core reset with a pulse with the       SRAM model's port rules in every
                                                            select off after it (specification 4.2).       bench run and the resets runs, and
                                                                                                           the SPICE case of the park after
                                                                                                           disarming followed by a write
                                                                                                           (run sram_whole_period)
P3  Nothing bounded the macro clock's high phase,  minor    A minimum high pulse width on every macro      sign-off pulse-width check
    on which the precharge now rests (1.33 ns               clock pin from the precharge estimate, and
    left at ss before uncertainty and duty-cycle            core_clk's duty-cycle limit in the
    distortion).                                            integration notes (specification 4.2).
P4  A read derate taken at tt (about 6) reports    minor    A late derate on the macro's cell delays from  sign-off timing of the A to V and
    the slow-corner read 3.6 ns short.                      the slow-corner read with wiring over the      port 0 read paths
                                                            Liberty's arc at the same load (specification
                                                            4.2): 15.3 with the one-cell wiring, 21.1
                                                            with the extracted layout since run r23.
Q1  With lookups three cycles apart and a port 1   serious  Port 1 stays selected on its last row while    assertions port1_spaced, port1_held,
    clock high for a whole period, a park pulse             armed, since port 0 only reads then. Once      port1_disarmed and write_apart, the
    after each lookup would rise exactly when the           disarmed it gets one pulse with the select     SRAM model's port rules, and the
    next lookup must, so the second packet would            off after the last lookup's data are taken,    SPICE cases of lookups three cycles
    never be looked up. The kit's model also drops          well before a port 0 write can cross the       apart, a long selected port, a port
    the read data 1 ns after every rising edge.             bridge. Held high in reset, with a pulse with  0 read of the row that port 1 holds
                                                            the select off after it (specification 4.2).   and the park after disarming
                                                                                                           (run sram_whole_period)
Q2  An event register V on the falling edge would  serious  No V register. The sequencer takes the         loop arithmetic of the
    leave V to D only the low phase, 5.87 ns                macros' held read data at the decision edge,   specification, section 4.2, and
    against a 7.7 ns path.                                  and the read and the rule logic share the 20   sign-off setup timing of the read
                                                            ns from the port clock's falling edge          paths
                                                            (specification 4.2).
Q3  A two-cycle setup exception alone moves the    minor    Two cycles for setup and one for hold from     assertions port1_data_stable,
    hold check one edge later and asks for 6.67 ns          each port clock to core_clk, proven by the     port1_held, decision_edge_only and
    of delay on every read path, and the read               assertions, and one buf_2 beside each read     sram_read_edge, sign-off hold and
    derate scales the Liberty's load slope.                 pin (specification 4.2).                       setup timing
Q4  The first draft took the end of a precharge    minor    Section 4.2 gives the precharge's own end from SPICE run sram_whole_period at ss
    that the falling edge had cut as its own                a run whose high phase is longer than it, and  with high phases of one and two
    length, and said that no deck had completed             states that the kit-netlist decks completed    periods
    the precharge at ss.                                    theirs at ss and still failed.
C1  The width budget counted the halo gain twice:  serious  The budget starts from the core that the slot  trials 1 and 2 in the slot (run r29)
    band widths already hold the halos, so                  leaves in whole sites (4,521 sites, 2,079.66   and the die area goal of
    narrower halos add rows and no width. The               um) and the frozen band widths (896.1 um), so  trig_compact (run r30)
    draft's bands gave a die of 2,102.1 um, 30,600          the bands give up 182.34 um (specification
    um2 over its own limit, and its cut missed the          13.2).
    site grid by one site.
C2  The comparator band could not route at the     serious  The band keeps rev B's density on its rows and trials 1 and 2 (run r29): rev B's
    planned density: its 59% was a placed figure,           its port 1 halos and narrows only by losing    netlist overflows the slot, the
    and at 60.4% placed rev B's route failed (run           cell area. The configuration words move from   latch version routes (runs r29, r30)
    r25). Band logic in the column channels had             scan flops to latches (about 85,700 um2 less).
    overflowed in run r04.                                  Two global-route trials come before any
                                                            detailed route (specification 13.3, 13.4,
                                                            13.9).
C3  Rev B's floorplan check would fail every       serious  The derivative's check takes its own targets   the derivative's floorplan check in
    correct derivative layout (halos, band limits,          for halos, band limits on rows, west and east  CI (make compact-ci), which fails on
    34 um of west and east rows), and CI runs it.           rows and chain lengths; rev A's and rev B's    trial 1's placement (chain lengths,
                                                            checks keep theirs (specification 13.8).       band limits)
C4  The derivative would read REVISION 0x010C100B  serious  REVISION [7:0] reads 0x0C in the derivative    registers run against the
    like rev B at metal revision 1, and one more            and [31:24] 1 in its base layers, counting on  derivative's model, which fails on
    metal change on each would make two dies read           with its metal changes (specification 12.5,    rev B's RTL (REVISION reads
    0x020C100B.                                             13.1; interface specification 10).             0x010c100b, run r30)
C5  The 92 north pins (167.6 um) would not fit     serious  North pins keep their order at three met2      frozen pin order of trig_compact,
    over a sequencer band of about 156 um of rows,          tracks (1.38 um, 125.58 um), east pins keep    and scripts/check_pins.py, which
    and the east pins cannot keep rev B's x at a            rev B's layer, y and order on the new edge,    fails on an east pin moved in y
    new east edge.                                          and west pins keep rev B's shapes              (make compact-pins)
                                                            (specification 13.5).
M1  The gate's read threshold kept run             serious  A one bit must settle above 90% by 8.26 ns     allowed read time of 8.828 ns in
    sram_whole_period's 11.7 ns, which rests on             plus the smallest routed read-path slack at ss sim/sram_read/gate.sh, its terms
    7.2 ns of estimated rule logic, so a macro              of run r30, less the lane multiplexer's delay  from make timing-reads (run
    reading in 9.5 ns would pass the gate and fail          at ss (specification 14.3).                    sram_gate, section 3)
    setup after the lane multiplexer.
M2  sram_1rw1r_32_256_8_sky130's views cannot      serious  An integration check comes first: layer names, make macro-check, which passes on
    serve the flow: layers named m3 and m4,                 supplies reached by the grid, and the          the current macro and fails this
    supplies as 0.38 um met4 stripes that no via4           Liberty's pins equal to the LEF's and the      candidate (run sram_gate, section 2)
    lands on, and a wmask1 in the Liberty alone.            Verilog's (specification 14.3).
M3  The lane select drafted as registered with the serious  The select is a core_clk flop loaded from      trig_sram32 (run r32): port1_lane
    lookup address in cycle A was a half-cycle              hits[1:0] at the rising edge that ends cycle   flops timed from core_clk in
    path (about 6.3 ns for 10.6 ns).                        A, only on a lookup, a whole cycle to the      sign-off, assertion port1_lane_held,
                                                            sequencer, with section 4.2's assertion        mutant 7 (port1_lane inverted)
                                                            extended to it (specification 14.2).           caught
M4  The gate never wrote a byte lane, which every  serious  The park schedule writes lane 0 and lane 3     park0 and park3 decks of run
    AHB write of a 32-bit table does.                       with the other lanes held by the mask against  sram_gate, all 32 bits judged at the
                                                            opposite data, and both ports read all 32 bits cells and on both ports
                                                            back (specification 14.3).
M5  The pass rule dropped the precharge margin, so serious  The high pulse derived from the precharge's    precharge column of run sram_gate
    a precharge ending just inside 13.333 ns would          own end must fit the port clock's high pulse   against 12.999 ns from make
    pass with a pulse width that the pin cannot             at the pin at ss (specification 14.3).         timing-reads
    give.
N1  A read derate fitted at a pin-load bound       serious  The late derate is fitted at the smallest      make sram32-loads on the routed
    under-reports the read on lighter pins: the             routed read-pin load so that no pin of either  parasitics, which fails on a bad
    Liberty's delay grows 5.6 ps per fF while the           port is charged less than port 1's slowest     input; trig_sram32's sign-off
    decks' settling is set by the sense enable, so          settling at ss plus 0.3 ns, every read pin is
    a 4 fF pin showed about 0.75 ns of slack that           held within about 2 fF of the lightest, and
    does not exist.                                         sign-off takes no annotated delay
                                                            (specification 15.6).
N2  The port 0 read-back had no budget and missed  serious  Port 0 gets the same AND-OR with a one-hot     trig_sram32's port 0 read paths in
    by 0.2 to 0.7 ns with a mux4.                           select from the held address bits, and its     sign-off; the register test's
                                                            data are taken one more core_clk cycle inside  read-backs; assertion sram_read_edge
                                                            the transfer, with the park one cycle later
                                                            (specification 15.4).
N3  A22o and or2 across pins 150 um apart cost     minor    A nand2 at each read pin into a nand4 for the  lane gate delay at ss in make
    about 1.0 ns against the 0.6 ns budget, and             bit, each pin driving one gate input over a    sram32-trial and in sign-off's
    a read buffer at the pin contradicted one gate          short wire (specification 15.4).               timing
    input a pin.
N4  Rev B's outline lengthens the path from        minor    About 0.2 ns in the port 1 budget              port 1 read-path slack at placement
    column A by about 145 um.                               (specification 15.4).                          (make sram32-trial) and in
                                                                                                           sign-off
N5  The tt and ff decks came after the routed      minor    They run first, at the gate's 6.89 fF          tt and ff decks of run r32 (sim/
    loads, though the previous-word fault first             (specification 15.6).                          sram_read/gate.sh)
    showed at tt in rev A.
=== ============================================== ======== ============================================== ====================================
