Other-memory gate: port clock read and write cases of a 1 KB dual-port macro, reduced extracted netlist
* ==============================================================================
* sram_gate.spice    Both SRAM ports of one macro, from its layout
* ==============================================================================

* ------------------------------------------------------------------------------
* Corner, array, states and schedule
* ------------------------------------------------------------------------------
* gate.sh writes these files into the working folder. array.spice is the
* macro's flat extraction reduced by reduce_extracted.py, with the nets that
* the measurements use renamed to the names of the kit-netlist deck.
.include corner.spice
.include array.spice
.include cells.ic
.include stimulus.spice
.include checks.spice

.param period = 13.333n
.param ramp   = 0.1n

vvccd1 vccd1 0 {vsupply}

* ------------------------------------------------------------------------------
* Output loads
* ------------------------------------------------------------------------------
* One capacitor of cload (corner.spice) on each read data pin, written by
* gate_decks.py (loads.spice)
.include loads.spice

* ------------------------------------------------------------------------------
* Transient
* ------------------------------------------------------------------------------
* The .tran line is written by gate_decks.py (tran.spice). The extracted deck has no
* starting values for its registers, so it always starts from the given node
* values without an operating point (uic).
.options klu
.include tran.spice

.end
