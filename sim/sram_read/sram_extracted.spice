Port clock read and write cases of sky130_sram_1kbyte_1rw1r_8x1024_8, reduced extracted netlist
* ==============================================================================
* sram_extracted.spice    Both SRAM ports on gated inverted clocks, macro
*                         taken from its layout's flat extraction
* ==============================================================================

* ------------------------------------------------------------------------------
* Corner, array, states and schedule
* ------------------------------------------------------------------------------
* run.sh writes these files into the working folder. array.spice is the
* macro's flat extraction reduced by reduce_extracted.py, with the nets that
* the measurements use renamed to the names of the kit-netlist deck, so the
* schedule, stimulus and checks are those of sram_port_clock.spice.
.include corner.spice
.include array.spice
.include cells.ic
.include stimulus.spice
.include checks.spice

.param period = 13.333n
.param ramp   = 0.1n
.param cload  = 6.89f

vvccd1 vccd1 0 {vsupply}

* ------------------------------------------------------------------------------
* Output loads
* ------------------------------------------------------------------------------
cdout00 dout0_0 0 {cload}
cdout01 dout0_1 0 {cload}
cdout02 dout0_2 0 {cload}
cdout03 dout0_3 0 {cload}
cdout04 dout0_4 0 {cload}
cdout05 dout0_5 0 {cload}
cdout06 dout0_6 0 {cload}
cdout07 dout0_7 0 {cload}
cdout10 dout1_0 0 {cload}
cdout11 dout1_1 0 {cload}
cdout12 dout1_2 0 {cload}
cdout13 dout1_3 0 {cload}
cdout14 dout1_4 0 {cload}
cdout15 dout1_5 0 {cload}
cdout16 dout1_6 0 {cload}
cdout17 dout1_7 0 {cload}

* ------------------------------------------------------------------------------
* Transient
* ------------------------------------------------------------------------------
* The .tran line is written by run.sh (tran.spice). The extracted deck has no
* starting values for its registers, so it always starts from the given node
* values without an operating point (uic).
.options klu
.include tran.spice

.end
