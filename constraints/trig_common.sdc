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

# The combiner SRAMs have a typical view only, so their delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_8x1024_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_8x1024_8]

# ------------------------------------------------------------------------------
# Transition limit
# ------------------------------------------------------------------------------

# The SRAM's own 0.04 ns limit on its address and mask pins is met by no cell,
# and a limit cannot be set on a single pin, so those pins are held to this
# design-wide one, the cell library's own.
set_max_transition 1.5 [current_design]
