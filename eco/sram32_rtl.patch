Memory derivative: the 32x256 macro behind the 1024x8 wrapper with one-hot lane
selects and nand2/nand4 read gates, port 0 read-back one wait state later,
REVISION code 0x0D. Applied to the compact derivative's sources.

--- a/design.json
+++ b/design.json
@@ -81,7 +81,7 @@
   "spec": "doc/plan.rst",
   "model": "model/trig_model.sv",
   "macros": [
-    "sky130_sram_1kbyte_1rw1r_8x1024_8"
+    "sky130_sram_1kbyte_1rw1r_32x256_8"
   ],
   "platform": "sky130hd",
   "flow": {
--- a/model/trig_model.sv
+++ b/model/trig_model.sv
@@ -43,6 +43,7 @@
   localparam bit [7:0]  REVISION_CODE = 8'h0A;
   localparam bit [7:0]  REVISION_B    = 8'h0B;
   localparam bit [7:0]  REVISION_C    = 8'h0C;
+  localparam bit [7:0]  REVISION_D    = 8'h0D;
 
   // Counted comparator c: VALUE at +4d, MASK at +16+4d, TARGET at +32, COUNT at +36
   localparam int NUM_COUNTED    = 2;
@@ -1123,7 +1124,7 @@
 
     function bit [31:0] revision_word(int unsigned masked);
       return {8'(metal_revision), 8'd12, 8'(masked),
-              trig_config::counted_present ? REVISION_C : REVISION_CODE};
+              trig_config::counted_present ? REVISION_D : REVISION_CODE};
     endfunction
 
     function string check_read(reg_kind_e kind, bit [15:0] address, bit [31:0] rdata);
--- a/rtl/trig_combiner.sv
+++ b/rtl/trig_combiner.sv
@@ -43,6 +43,7 @@
   logic                       port1_request_q;
   logic [NUM_GROUPS-1:0]      port0_wait;
   logic [NUM_GROUPS-1:0]      port0_read_wait;
+  logic [NUM_GROUPS-1:0]      port0_take_wait;
   logic [NUM_GROUPS-1:0]      port0_selected;
   logic [NUM_GROUPS-1:0]      port0_park;
   logic [NUM_GROUPS-1:0]      port0_request;
@@ -78,6 +79,7 @@
       port1_request_q <= 1'b1;
       port0_wait      <= '0;
       port0_read_wait <= '0;
+      port0_take_wait <= '0;
       port0_selected  <= '1;
       port0_request_q <= '1;
     end else begin
@@ -87,6 +89,7 @@
       port1_request_q <= port1_request;
       port0_wait      <= port0_select;
       port0_read_wait <= port0_wait;
+      port0_take_wait <= port0_read_wait;
       port0_selected  <= port0_select | (port0_selected & ~port0_park);
       port0_request_q <= port0_request;
     end
@@ -98,8 +101,10 @@
   assign port1_park_next = port1_selected & ~armed & ~port1_in_flight & ~port1_park & ~ports_in_reset;
   assign port1_request   = lookup | port1_park | ports_in_reset;
 
-  assign port0_park    = port0_selected & ~port0_select & ~port0_wait & ~port0_read_wait & ~port0_request_q
-                       & ~{NUM_GROUPS{ports_in_reset}};
+  // Port 0's read data are taken at the fourth edge after the access cycle,
+  // one wait state later than on the 8-bit macro, and the park follows.
+  assign port0_park    = port0_selected & ~port0_select & ~port0_wait & ~port0_read_wait & ~port0_take_wait
+                       & ~port0_request_q & ~{NUM_GROUPS{ports_in_reset}};
   assign port0_request = port0_select | port0_park | {NUM_GROUPS{ports_in_reset}};
 
   // The registers keep their power-up values until rst_n falls, two edges
@@ -147,9 +152,16 @@
       port0_select[g] |-> !port0_selected[g]
     ) else $error("port 0 accessed before its last access was parked");
 
+    // The read data are taken at the fourth edge after the access cycle, and
+    // the macro holds them until its next rising clock edge.
+    port0_held : assert property (
+      @(posedge clk) disable iff (!rst_n || !trig_top.rst_async_n || test_enable)
+      port0_wait[g] || port0_read_wait[g] || port0_take_wait[g] |-> !port0_request[g]
+    ) else $error("port 0 clocked before its data were taken");
+
     port0_parked : assert property (
       @(posedge clk) disable iff (!rst_n || !trig_top.rst_async_n || test_enable)
-      $past(port0_select[g], 3) |-> port0_request[g] && !port0_select[g]
+      $past(port0_select[g], 4) |-> port0_request[g] && !port0_select[g]
     ) else $error("port 0 not parked in the cycle after its data were taken");
 
     port0_reset : assert property (
@@ -180,6 +192,18 @@
       .port1_addr         ({state, hits[GROUP_HITS*g +: GROUP_HITS]}),
       .port1_rdata        (lookup_data[g])
     );
+
+    // Each lane select changes only at its port's access edge, so it holds
+    // with the macro's read data until they are taken.
+    port1_lane_held : assert property (
+      @(posedge clk) disable iff (!rst_n || !trig_top.rst_async_n || test_enable)
+      event_eval |-> $stable(g_sram[g].u_sram.port1_lane)
+    ) else $error("port 1 lane select changed in the cycle before the decision edge");
+
+    port0_lane_held : assert property (
+      @(posedge clk) disable iff (!rst_n || !trig_top.rst_async_n || test_enable)
+      port0_read_wait[g] || port0_take_wait[g] |-> $stable(g_sram[g].u_sram.port0_lane)
+    ) else $error("port 0 lane select changed before its read data were taken");
   end
 
   // token beside the macros
--- a/rtl/trig_pkg.sv
+++ b/rtl/trig_pkg.sv
@@ -112,7 +112,7 @@
   localparam logic [15:0] A_SRAM          = 16'h1000;   // 6 windows of 4 KB
 
   localparam logic [31:0] ID_VALUE       = 32'h5452_4947;
-  localparam logic [7:0]  REVISION_CODE  = 8'h0C;
+  localparam logic [7:0]  REVISION_CODE  = 8'h0D;
   localparam logic [7:0]  METAL_REVISION = 8'h01;
 
 endpackage
--- a/rtl/trig_regfile.sv
+++ b/rtl/trig_regfile.sv
@@ -28,6 +28,7 @@
   logic                  write_op;
   logic                  decode;
   logic                  sram_wait;
+  logic                  sram_extra_wait;
   logic                  sram_read;
   logic [NUM_GROUPS-1:0] window_select;
   logic                  in_window;
@@ -91,24 +92,27 @@
   // ----------------------------------------------------------------------------
 
   // A register read ends one edge after the request, a register write two, an
-  // SRAM write two and an SRAM read four. The port 0 clock falls one and a half
-  // cycles after the select, and its data are registered one and a half cycles
-  // after that.
+  // SRAM write two and an SRAM read five. The port 0 clock falls one and a half
+  // cycles after the select, and its data are registered two and a half cycles
+  // after that, since the slow-corner read and the lane gates need more than
+  // one and a half.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      decode      <= 1'b0;
-      cfg_write   <= 1'b0;
-      sram_select <= '0;
-      sram_wait   <= 1'b0;
-      sram_read   <= 1'b0;
-      done        <= 1'b0;
+      decode          <= 1'b0;
+      cfg_write       <= 1'b0;
+      sram_select     <= '0;
+      sram_wait       <= 1'b0;
+      sram_extra_wait <= 1'b0;
+      sram_read       <= 1'b0;
+      done            <= 1'b0;
     end else begin
-      decode      <= request;
-      cfg_write   <= decode & write_op & ~refused;
-      sram_select <= (decode & ~refused) ? window_select : '0;
-      sram_wait   <= |sram_select & ~write_op;
-      sram_read   <= sram_wait;
-      done        <= finish;
+      decode          <= request;
+      cfg_write       <= decode & write_op & ~refused;
+      sram_select     <= (decode & ~refused) ? window_select : '0;
+      sram_wait       <= |sram_select & ~write_op;
+      sram_extra_wait <= sram_wait;
+      sram_read       <= sram_extra_wait;
+      done            <= finish;
     end
   end
 
@@ -120,7 +124,7 @@
   // asynchronously asserted reset is low.
   transfer_alone : assert property (
     @(posedge clk) disable iff (!rst_n || !trig_top.rst_async_n)
-    request |-> !(decode || cfg_write || (|sram_select) || sram_wait || sram_read || done)
+    request |-> !(decode || cfg_write || (|sram_select) || sram_wait || sram_extra_wait || sram_read || done)
   ) else $error("register request while a transfer is in progress");
 
   // ----------------------------------------------------------------------------
@@ -134,11 +138,11 @@
     end
   end
 
-  // The port 0 read data are timed as a two-cycle path from the port clock's
-  // falling edge, so the result may take them only at that second edge.
+  // The port 0 read data are timed as a three-cycle path from the port clock's
+  // falling edge, so the result may take them only at that third edge.
   sram_read_edge : assert property (
     @(posedge clk) disable iff (!rst_n || !trig_top.rst_async_n)
-    sram_read |-> $past(|sram_select, 2) && $stable(entry_rdata)
+    sram_read |-> $past(|sram_select, 3) && $stable(entry_rdata)
   ) else $error("port 0 read data taken off their edge or not held");
 
   // No reset. The result changes only at the end of a transfer, before the
--- a/rtl/trig_sram_1024x8.sv
+++ b/rtl/trig_sram_1024x8.sv
@@ -1,5 +1,5 @@
 // ==============================================================================
-// trig_sram_1024x8.sv    Combiner SRAM, 1024 x 8, two clocked ports
+// trig_sram_1024x8.sv    Combiner SRAM, 1024 x 8 in a 256 x 32 macro
 // ==============================================================================
 
 module trig_sram_1024x8 (
@@ -17,10 +17,16 @@
   output logic [7:0] port1_rdata
 );
 
-  logic       port0_clk;
-  logic       port1_clk;
-  logic [7:0] macro_dout0;
-  logic [7:0] macro_dout1;
+  localparam int LANES = 4;
+
+  logic             port0_clk;
+  logic             port1_clk;
+  logic [LANES-1:0] write_mask;
+  logic [LANES-1:0] lookup_lane;
+  logic [LANES-1:0] port0_lane;
+  logic [LANES-1:0] port1_lane;
+  logic [31:0]      macro_dout0;
+  logic [31:0]      macro_dout1;
 
   // ----------------------------------------------------------------------------
   // Port clocks
@@ -44,36 +50,83 @@
   // Macro
   // ----------------------------------------------------------------------------
 
-  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
+  // Entry e is byte lane e[1:0] of word e[9:2]. A write drives the entry on
+  // every lane and masks all but its own.
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_decode
+    assign write_mask[lane]  = port0_addr[1:0] == 2'(lane);
+    assign lookup_lane[lane] = port1_addr[1:0] == 2'(lane);
+  end
+
+  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
     .clk0   (port0_clk),
     .csb0   (~port0_enable),
     .web0   (~port0_write),
-    .wmask0 (1'b1),
-    .addr0  (port0_addr),
-    .din0   (port0_wdata),
+    .wmask0 (write_mask),
+    .addr0  (port0_addr[9:2]),
+    .din0   ({LANES{port0_wdata}}),
     .dout0  (macro_dout0),
     .clk1   (port1_clk),
     .csb1   (~port1_enable),
-    .addr1  (port1_addr),
+    .addr1  (port1_addr[9:2]),
     .dout1  (macro_dout1)
   );
 
   // ----------------------------------------------------------------------------
-  // Read buffers
+  // Lane selects
   // ----------------------------------------------------------------------------
 
-  // The read paths are timed with the macro's delays scaled by the slow-corner
-  // read estimate, which scales its load slope too, so each read pin sees only
-  // the input of one small buffer beside it.
+  // Loaded at the edge that ends an access and held until the next one, so
+  // the read data's paths see no decode. No reset: read data without an
+  // access are never used.
+  always_ff @(posedge clk) begin
+    if (port0_enable) begin
+      port0_lane <= write_mask;
+    end
+    if (port1_enable) begin
+      port1_lane <= lookup_lane;
+    end
+  end
+
+  // ----------------------------------------------------------------------------
+  // Read gates
+  // ----------------------------------------------------------------------------
+
+  // Each read pin drives one nand2 beside it, gated by its lane's select, and
+  // the four nand2 of a bit meet in a nand4, which gives the OR of the
+  // selected lane. The macro's read delay is derated with its load slope, so
+  // every pin is held to one small gate input.
   for (genvar i = 0; i < 8; i++) begin : g_read
-    sky130_fd_sc_hd__buf_2 u_buf0 (
-      .A (macro_dout0[i]),
-      .X (port0_rdata[i])
+    logic [LANES-1:0] port0_gated_n;
+    logic [LANES-1:0] port1_gated_n;
+
+    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
+      sky130_fd_sc_hd__nand2_1 u_port0_nand (
+        .A (macro_dout0[8 * lane + i]),
+        .B (port0_lane[lane]),
+        .Y (port0_gated_n[lane])
+      );
+
+      sky130_fd_sc_hd__nand2_1 u_port1_nand (
+        .A (macro_dout1[8 * lane + i]),
+        .B (port1_lane[lane]),
+        .Y (port1_gated_n[lane])
+      );
+    end
+
+    sky130_fd_sc_hd__nand4_1 u_port0_nand4 (
+      .A (port0_gated_n[0]),
+      .B (port0_gated_n[1]),
+      .C (port0_gated_n[2]),
+      .D (port0_gated_n[3]),
+      .Y (port0_rdata[i])
     );
 
-    sky130_fd_sc_hd__buf_2 u_buf1 (
-      .A (macro_dout1[i]),
-      .X (port1_rdata[i])
+    sky130_fd_sc_hd__nand4_1 u_port1_nand4 (
+      .A (port1_gated_n[0]),
+      .B (port1_gated_n[1]),
+      .C (port1_gated_n[2]),
+      .D (port1_gated_n[3]),
+      .Y (port1_rdata[i])
     );
   end
 
