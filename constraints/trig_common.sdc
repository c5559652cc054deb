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
# the macro's extracted layout with a port clock high for one period: 8.26 ns
# from the falling clock edge to the latest right dout1 bit, against the
# Liberty's 0.392 ns at the same load (run sram_whole_period; 21.1 x 0.392 =
# 8.27 ns). The read paths are thus signed off against that estimate and not
# against the typical view. Port 1 also reads wrong bits at that corner, which
# no derate covers (run sram_whole_period).
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_8x1024_8]
set_timing_derate -late 21.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_8x1024_8]

# ------------------------------------------------------------------------------
# SRAM port clocks
# ------------------------------------------------------------------------------

# Each macro clock pin is driven by a clock buffer after a flop that toggles on
# core_clk's falling edge, so a port clock pulse rises at a falling edge and
# falls at the next one. Each gets a generated clock on its buffer's output,
# with those edges of core_clk. Its source is the core_clk port, from which
# the timer traces the latency through the tree, the flop and the buffer; with
# the flop's clock pin as the source, OpenSTA's first timing update had not
# ended after five minutes.
set sram_cells [get_cells -filter "ref_name == sky130_sram_1kbyte_1rw1r_8x1024_8" *]
set port_clocks {}
foreach sram_pin [get_pins -of_objects $sram_cells -filter "name =~ clk*"] {
  set buffer_out [get_pins -of_objects [get_nets -of_objects $sram_pin] -filter "direction == output"]
  regexp {g_sram\D*(\d+)} [get_full_name $sram_pin] -> group
  set name "sram_g${group}_[get_property $sram_pin name]"
  # port clock of one macro port, from the falling edges of core_clk
  create_generated_clock -name $name -source [get_ports core_clk] -edges {2 4 6} $buffer_out
  lappend port_clocks $name
}

# The read data are taken at the second core_clk edge after the port clock
# falls: by the sequencer at the decision edge for port 1, and by the register
# file's result register for port 0. The assertions port1_data_stable,
# port1_held, decision_edge_only and sram_read_edge prove in the testbench that
# the data hold over the first edge and that nothing loads them there.
if {[llength $port_clocks]} {
  set_clock_uncertainty -setup 0.40 [get_clocks $port_clocks]
  set_clock_uncertainty -hold  0.05 [get_clocks $port_clocks]
  # read data taken at the second core_clk edge after the port clock falls
  set_multicycle_path -setup 2 -from [get_clocks $port_clocks] -to [get_clocks core_clk]
  # hold checked against the edge before the first, where nothing takes them
  set_multicycle_path -hold  1 -from [get_clocks $port_clocks] -to [get_clocks core_clk]
}

# The macro precharges while its clock is high. Its precharge ended by its own
# timing 7.67 ns after the rising edge at the slow corner in the SPICE estimate
# of its extracted layout (run sram_whole_period), and the minimum high pulse
# adds 0.33 ns for the clock's slew at the pin and the estimate's time step.
set_min_pulse_width -high 8.0 [get_pins -of_objects $sram_cells -filter "name =~ clk*"]

# ------------------------------------------------------------------------------
# Transition limit
# ------------------------------------------------------------------------------

# The SRAM's own 0.04 ns limit on its address and mask pins is met by no cell,
# and a limit cannot be set on a single pin, so those pins are held to this
# design-wide one, the cell library's own.
set_max_transition 1.5 [current_design]
