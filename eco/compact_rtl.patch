Compact derivative: configuration words in latches, REVISION code 0x0C.
Applied to rev B's sources after metal revision 1's patch.

--- a/model/trig_model.sv
+++ b/model/trig_model.sv
@@ -42,6 +42,7 @@
   localparam bit [31:0] ID_VALUE      = 32'h5452_4947;
   localparam bit [7:0]  REVISION_CODE = 8'h0A;
   localparam bit [7:0]  REVISION_B    = 8'h0B;
+  localparam bit [7:0]  REVISION_C    = 8'h0C;
 
   // Counted comparator c: VALUE at +4d, MASK at +16+4d, TARGET at +32, COUNT at +36
   localparam int NUM_COUNTED    = 2;
@@ -1122,7 +1123,7 @@
 
     function bit [31:0] revision_word(int unsigned masked);
       return {8'(metal_revision), 8'd12, 8'(masked),
-              trig_config::counted_present ? REVISION_B : REVISION_CODE};
+              trig_config::counted_present ? REVISION_C : REVISION_CODE};
     endfunction
 
     function string check_read(reg_kind_e kind, bit [15:0] address, bit [31:0] rdata);
--- a/rtl/trig_cfg_word.sv
+++ b/rtl/trig_cfg_word.sv
@@ -1,5 +1,5 @@
 // ==============================================================================
-// trig_cfg_word.sv    Configuration word behind its own clock gate
+// trig_cfg_word.sv    Configuration word in latches behind its clock gate
 // ==============================================================================
 
 module trig_cfg_word #(
@@ -22,8 +22,16 @@
   );
 
   // no reset: configuration survives both resets
-  always_ff @(posedge gated_clk) begin
-    q <= wdata;
+  always_latch begin
+    if (gated_clk) q <= wdata;
   end
 
+  // The latch is open in the high phase after the write edge, so it takes the
+  // write data as they stand after that edge, where a flop took them before
+  // it. The two agree only while the data hold across the edge.
+  write_data_held : assert property (
+    @(posedge clk) disable iff (test_enable)
+    write_enable |=> $stable(wdata)
+  ) else $error("configuration write data changed across the write edge");
+
 endmodule
--- a/rtl/trig_pkg.sv
+++ b/rtl/trig_pkg.sv
@@ -112,7 +112,7 @@
   localparam logic [15:0] A_SRAM          = 16'h1000;   // 6 windows of 4 KB
 
   localparam logic [31:0] ID_VALUE       = 32'h5452_4947;
-  localparam logic [7:0]  REVISION_CODE  = 8'h0B;
+  localparam logic [7:0]  REVISION_CODE  = 8'h0C;
   localparam logic [7:0]  METAL_REVISION = 8'h01;
 
 endpackage
