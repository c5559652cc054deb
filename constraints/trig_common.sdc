# ==============================================================================
# trig_common.sdc    Port drive and load, derates, transition limit
# ==============================================================================

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The combiner SRAMs have a typical view only, so their early delays carry
# 10%. Their late read delay is scaled to the slow-corner SPICE estimate of
# the macro's extracted layout: 8.26 ns from the falling clock edge to a
# right dout1 bit, against the Liberty's 0.392 ns at the same load (run
# sram_layout, ss_extracted; 21.1 x 0.392 = 8.27 ns). The read paths are thus
# signed off against that estimate and not against the typical view. The
# estimate also has wrong reads at that corner, which no derate covers (run
# sram_layout, section 7).
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_8x1024_8]
set_timing_derate -late 21.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_8x1024_8]

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The macro precharges while its clock is high, and the precharge took up to
# 5.62 ns at the slow corner with array wiring in the SPICE estimate (run
# sram_port_clock). Each port clock is core_clk inverted, so this bounds
# core_clk's low phase at every macro pin.
set sram_cells [get_cells -filter "ref_name == sky130_sram_1kbyte_1rw1r_8x1024_8" *]
set_min_pulse_width -high 5.65 [get_pins -of_objects $sram_cells -filter "name =~ clk*"]

# ------------------------------------------------------------------------------
# Transition limit
# ------------------------------------------------------------------------------

# The SRAM's own 0.04 ns limit on its address and mask pins is met by no cell,
# and a limit cannot be set on a single pin, so those pins are held to this
# design-wide one, the cell library's own.
set_max_transition 1.5 [current_design]
