Memory derivative: constraints for sky130_sram_1kbyte_1rw1r_32x256_8, its read derate,
port 0's later read-back and the precharge's pulse width.

--- a/constraints/trig_common.sdc
+++ b/constraints/trig_common.sdc
@@ -17,15 +17,17 @@
 set_timing_derate -late  1.05 -cell_delay -net_delay
 
 # The combiner SRAMs have a typical view only, so their early delays carry
-# 10%. Their late read delay is scaled to the slow-corner SPICE estimate of
-# the macro's extracted layout with a port clock high for one period: 8.26 ns
-# from the falling clock edge to the latest right dout1 bit, against the
-# Liberty's 0.392 ns at the same load (run sram_whole_period; 21.1 x 0.392 =
-# 8.27 ns). The read paths are thus signed off against that estimate and not
-# against the typical view. Port 1 also reads wrong bits at that corner, which
-# no derate covers (run sram_whole_period).
-set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_8x1024_8]
-set_timing_derate -late 21.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_8x1024_8]
+# 10%. Their late delays are scaled so that every read pin is charged at
+# least port 1's slowest 90% settling at ss in the SPICE estimate of the
+# macro's extracted layout, 9.075 ns after the port clock's fall (run
+# sram_gate), plus 0.3 ns for what the decks leave out (line resistance, one
+# column address, the time step, supply drop and mismatch). The derate is
+# fitted at the lightest read pin, since the Liberty's delay grows with the
+# load and the settling does not: 9.375 ns over the Liberty's 0.351 ns at
+# 4.0 fF, the load of a lane gate beside its pin, gives 26.8. The read paths
+# are thus signed off against that estimate and not against the typical view.
+set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
+set_timing_derate -late 26.80 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
 
 # ------------------------------------------------------------------------------
 # SRAM port clocks
@@ -38,7 +40,7 @@
 # the timer traces the latency through the tree, the flop and the buffer; with
 # the flop's clock pin as the source, OpenSTA's first timing update had not
 # ended after five minutes.
-set sram_cells [get_cells -filter "ref_name == sky130_sram_1kbyte_1rw1r_8x1024_8" *]
+set sram_cells [get_cells -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8" *]
 set port_clocks {}
 foreach sram_pin [get_pins -of_objects $sram_cells -filter "name =~ clk*"] {
   set buffer_out [get_pins -of_objects [get_nets -of_objects $sram_pin] -filter "direction == output"]
@@ -49,25 +51,30 @@
   lappend port_clocks $name
 }
 
-# The read data are taken at the second core_clk edge after the port clock
-# falls: by the sequencer at the decision edge for port 1, and by the register
-# file's result register for port 0. The assertions port1_data_stable,
-# port1_held, decision_edge_only and sram_read_edge prove in the testbench that
-# the data hold over the first edge and that nothing loads them there.
+# Port 1's read data are taken at the second core_clk edge after the port
+# clock falls, by the sequencer at the decision edge, and port 0's at the
+# third, by the register file's result register one wait state later. The
+# assertions port1_data_stable, port1_held, decision_edge_only and
+# sram_read_edge prove in the testbench that the data and the lane selects
+# hold over the earlier edges and that nothing loads them there.
 if {[llength $port_clocks]} {
   set_clock_uncertainty -setup 0.40 [get_clocks $port_clocks]
   set_clock_uncertainty -hold  0.05 [get_clocks $port_clocks]
-  # read data taken at the second core_clk edge after the port clock falls
-  set_multicycle_path -setup 2 -from [get_clocks $port_clocks] -to [get_clocks core_clk]
-  # hold checked against the edge before the first, where nothing takes them
-  set_multicycle_path -hold  1 -from [get_clocks $port_clocks] -to [get_clocks core_clk]
+  set port1_clocks [get_clocks sram_g*_clk1]
+  set port0_clocks [get_clocks sram_g*_clk0]
+  # port 1 read data taken at the second core_clk edge after the fall
+  set_multicycle_path -setup 2 -from $port1_clocks -to [get_clocks core_clk]
+  set_multicycle_path -hold  1 -from $port1_clocks -to [get_clocks core_clk]
+  # port 0 read data taken at the third
+  set_multicycle_path -setup 3 -from $port0_clocks -to [get_clocks core_clk]
+  set_multicycle_path -hold  2 -from $port0_clocks -to [get_clocks core_clk]
 }
 
 # The macro precharges while its clock is high. Its precharge ended by its own
-# timing 7.67 ns after the rising edge at the slow corner in the SPICE estimate
-# of its extracted layout (run sram_whole_period), and the minimum high pulse
+# timing at most 7.49 ns after the rising edge at the slow corner in the SPICE
+# estimate of its extracted layout (run sram_gate), and the minimum high pulse
 # adds 0.33 ns for the clock's slew at the pin and the estimate's time step.
-set_min_pulse_width -high 8.0 [get_pins -of_objects $sram_cells -filter "name =~ clk*"]
+set_min_pulse_width -high 7.82 [get_pins -of_objects $sram_cells -filter "name =~ clk*"]
 
 # ------------------------------------------------------------------------------
 # Transition limit
