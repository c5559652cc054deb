.. ==============================================================================
.. r12_routed_timing_eco.rst    Setup repair on the routed rev A
.. ==============================================================================

=======================================
Run r12: timing ECO on the routed rev A
=======================================

1. Run
======

``make route`` from synthesis at commit ``6d93d9d`` with the new ``eco``
stage, four threads, followed by ``make gds`` and ``make views``. The sign-off
groups slack, electrical and clocks were then run (``--out build/signoff/close
-j 4``), ``make clock-check`` on the parasitics of that run, the groups equiv,
placement, routing and antenna, and the groups drc and lvs. The flow up to the
routed database gave the figures of runs r09 and r11 exactly. The ECO stage
took 40 s and its final step 8 s. The first two sign-off runs took under
4 minutes each and the last one 12 minutes.

2. Cause
========

The twelve failing endpoints are the read-back registers of the register file
(``u_regfile.rdata``). Their worst path starts at the address register, fans
out to the units through the distributed read mux and returns, over 4.1 mm of
wire for 0.75 mm between its ends. Buffers and inverters take 7.0 ns of its
13.0 ns. The repair after the tree sized these drivers for estimated wires,
and the routed loads came out larger. The worst net carried 436 fF behind an
``inv_8``, whose output slew reached 1.0 ns.

::

   3  436.4474  0.9975  0.8113   5.3024 ^ rebuffer34058/Y (sky130_fd_sc_hd__inv_8)
   3  181.4527  0.7804  1.1651   6.4675 ^ load_slew34822/X (sky130_fd_sc_hd__buf_4)
                                 -0.7985   slack (VIOLATED)

3. Fix
======

``flow/timing_eco.tcl`` reads the routed database and extracts both corners
with the kit's calibre rules (max at the slow corner, min at the fast one).
It repairs setup to +0.3 ns (``ECO_SETUP_MARGIN``) with the scan pins held at
0 as in both sign-off modes, and then checks hold with the pins free. The
clock nets and their drivers are held during the repair. Only the changed
cells are legalized, the wires of their nets are removed, and those nets are
routed again incrementally. The fillers of the routed layout are put back,
the supplies are connected, and the stage stops on a routing violation or an
antenna fault. The database becomes the fill stage of the flow variant
``eco``, whose stock final step writes ``final.def``, the netlist and the
database for the GDS and the views.

The repair resized nine cells on the read path and added one hold buffer. The
detailed route added two antenna diodes. The stage reported the lines below.

::

   [INFO FLW-0960] routed    setup -0.821 ns, hold 0.116 ns
   [INFO FLW-0960] repaired  setup 0.354 ns, hold 0.116 ns
   [INFO FLW-0961] 10 cells changed, 22 nets routed again
   [INFO FLW-0960] eco       setup 0.762 ns, hold 0.129 ns

The rerouted nets came out shorter than the first route had made them, so the
slack rose beyond the repair's own estimate. The worst net now carries 137 fF
behind an ``inv_16``.

::

   3  137.4250  0.1902  0.1583   4.6218 ^ rebuffer34058/Y (sky130_fd_sc_hd__inv_16)
   3  149.3503  0.3791  0.5482   5.1700 ^ load_slew34822/X (sky130_fd_sc_hd__buf_8)
                                  0.9216   slack (MET)

4. Results
==========

The sign-off figures before and after the ECO are listed below. The cell area
excludes the SRAMs and the fillers.

====================================== =========== ===========
Figure                                 Routed      After ECO
====================================== =========== ===========
setup slack, func, slow                -0.799 ns   +0.922 ns
endpoints that miss setup              12          0
total negative slack, func, slow       -5.439 ns   0
setup slack, func, typical             +3.599 ns   +3.599 ns
setup slack, shift, slow               +9.022 ns   +9.022 ns
hold slack, func, fast                 +0.141 ns   +0.141 ns
hold slack, shift, fast                +0.111 ns   +0.111 ns
electrical, clocks                     pass        pass
clock latency, core_clk, slow          3.27 ns     3.27 ns
port register skew                     0.117 ns    0.116 ns
clock slew, typical                    116 ps      116 ps
SRAM clock windows missed              3           2
cells                                  47,416      47,419
cell area                              464,285 um2 464,330 um2
====================================== =========== ===========

The clock check still misses the port 1 window of g4 at both corners, as in
run r09, with the pin early by up to 0.032 ns. The port 0 window of g4 at the
fast corner, missed by 0.004 ns before, passes with 0.005 ns.

::

   FAIL sram [4]/clk1 slow    registers -0.032 to -0.026 ns before the pin, window 0 to 0.3
   FAIL sram [4]/clk1 fast    registers -0.027 to -0.023 ns before the pin, window 0 to 0.3

5. Dropped
==========

The SRAM pin buffers of the windows that missed were also sized in the ECO,
timed on its own extraction, where g4 port 0 and port 1 then showed +0.046 and
+0.032 ns of margin. On the sign-off parasitics g4 port 0 missed its window
at the slow corner by 0.14 ns (registers 0.438 ns before the pin) and port 1
by 0.007 ns, so the step was removed. On the sign-off parasitics of the
routed layout, the pair ``clkbuf_1`` and ``buf_6`` gave g4 port 1 a margin of
+0.014 ns before any new route, and no pair gave more than 0.025 ns, because
the slow and fast leads of that branch are 0.25 ns apart in a window of
0.3 ns.

6. Not checked
==============

On the ECO layout the sign-off groups equiv, placement, routing, antenna, drc
and lvs were also run, and all six passed (the SRAMs as black boxes, density
unchecked). The groups of the function, power, drop and the remaining layout
checks were not run on it. The two SRAM clock windows of g4 port 1 stay open.
