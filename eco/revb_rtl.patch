diff --git a/design.json b/design.json
index 71c8405..8b46682 100644
--- a/design.json
+++ b/design.json
@@ -13,6 +13,7 @@
     "rtl/trig_stream_delay.sv",
     "rtl/trig_hdr_extract.sv",
     "rtl/trig_mask_cmp.sv",
+    "rtl/trig_count_cmp.sv",
     "rtl/trig_range_cmp.sv",
     "rtl/trig_type_hit.sv",
     "rtl/trig_cmp_bank.sv",
diff --git a/rtl/trig_cmp_bank.sv b/rtl/trig_cmp_bank.sv
index 2bf3792..cb3447a 100644
--- a/rtl/trig_cmp_bank.sv
+++ b/rtl/trig_cmp_bank.sv
@@ -13,6 +13,7 @@ module trig_cmp_bank
   input  logic [15:2]  cfg_addr,
   input  logic [31:0]  cfg_wdata,
   output logic [31:0]  cfg_rdata,
+  input  logic         armed,
   input  logic         win_token,
   input  logic         win_taken,
   input  logic         win_incomplete,
@@ -28,10 +29,14 @@ module trig_cmp_bank
   output logic [35:0]  hits
 );
 
-  logic [SLOT_SPARE-1:0] slot_hit;
-  logic [31:0]           mask_rdata  [NUM_MASK_CMP];
-  logic [31:0]           range_rdata [NUM_RANGE_CMP];
-  logic [31:0]           type_rdata;
+  localparam int CTRL_ARM = 0;
+
+  logic [NUM_HITS-1:0] slot_hit;
+  logic [31:0]         mask_rdata  [NUM_MASK_CMP];
+  logic [31:0]         range_rdata [NUM_RANGE_CMP];
+  logic [31:0]         type_rdata;
+  logic [31:0]         count_rdata [NUM_COUNT_CMP];
+  logic                arming;
 
   // ----------------------------------------------------------------------------
   // Masked comparators, slots 0 to 15
@@ -97,6 +102,34 @@ module trig_cmp_bank
     .hits         (slot_hit[SLOT_TYPE +: 6])
   );
 
+  // ----------------------------------------------------------------------------
+  // Counted comparators, slots 34 and 35
+  // ----------------------------------------------------------------------------
+
+  // The write that arms the block, decoded as the sequencer decodes it, so
+  // the counts clear at the same edge as its counters.
+  assign arming = cfg_write & (cfg_addr == A_CTRL[15:2]) & cfg_wdata[CTRL_ARM] & ~armed;
+
+  for (genvar c = 0; c < NUM_COUNT_CMP; c++) begin : g_count
+    trig_count_cmp #(
+      .BASE_ADDR (A_COUNT_CMP + 16'(64 * c))
+    ) u_count_cmp (
+      .clk            (clk),
+      .rst_n          (rst_sync_n),
+      .test_enable    (test_enable),
+      .cfg_write      (cfg_write),
+      .cfg_addr       (cfg_addr),
+      .cfg_wdata      (cfg_wdata),
+      .cfg_rdata      (count_rdata[c]),
+      .armed          (armed),
+      .arming         (arming),
+      .taken          (win_taken),
+      .header         (win_header),
+      .header_present (win_present[19:4]),
+      .hit            (slot_hit[SLOT_COUNT + c])
+    );
+  end
+
   // ----------------------------------------------------------------------------
   // Read back
   // ----------------------------------------------------------------------------
@@ -109,6 +142,9 @@ module trig_cmp_bank
     for (int r = 0; r < NUM_RANGE_CMP; r++) begin
       cfg_rdata = cfg_rdata | range_rdata[r];
     end
+    for (int c = 0; c < NUM_COUNT_CMP; c++) begin
+      cfg_rdata = cfg_rdata | count_rdata[c];
+    end
   end
 
   // ----------------------------------------------------------------------------
@@ -119,19 +155,16 @@ module trig_cmp_bank
   // never changes inside the macro's sampling window.
   always_ff @(posedge clk) begin
     if (!rst_sync_n) begin
-      hit_token            <= 1'b0;
-      hit_taken            <= 1'b0;
-      hit_incomplete       <= 1'b0;
-      hits[SLOT_SPARE-1:0] <= '0;
+      hit_token      <= 1'b0;
+      hit_taken      <= 1'b0;
+      hit_incomplete <= 1'b0;
+      hits           <= '0;
     end else begin
-      hit_token            <= win_token;
-      hit_taken            <= win_taken;
-      hit_incomplete       <= win_taken & win_incomplete;
-      hits[SLOT_SPARE-1:0] <= win_taken ? slot_hit : '0;
+      hit_token      <= win_token;
+      hit_taken      <= win_taken;
+      hit_incomplete <= win_taken & win_incomplete;
+      hits           <= win_taken ? slot_hit : '0;
     end
   end
 
-  // spare inputs of rev B
-  assign hits[NUM_HITS-1:SLOT_SPARE] = '0;
-
 endmodule
diff --git a/rtl/trig_count_cmp.sv b/rtl/trig_count_cmp.sv
new file mode 100644
index 0000000..7bec6f0
--- /dev/null
+++ b/rtl/trig_count_cmp.sv
@@ -0,0 +1,123 @@
+// ==============================================================================
+// trig_count_cmp.sv    Counted masked comparator, hit on every Nth match
+// ==============================================================================
+
+module trig_count_cmp
+  import trig_pkg::*;
+#(
+  parameter logic [15:0] BASE_ADDR = A_COUNT_CMP
+) (
+  input  logic         clk,
+  input  logic         rst_n,
+  input  logic         test_enable,
+  input  logic         cfg_write,
+  input  logic [15:2]  cfg_addr,
+  input  logic [31:0]  cfg_wdata,
+  output logic [31:0]  cfg_rdata,
+  input  logic         armed,
+  input  logic         arming,
+  input  logic         taken,
+  input  logic [127:0] header,
+  input  logic [15:0]  header_present,
+  output logic         hit
+);
+
+  localparam logic [15:0] TARGET_ADDR = BASE_ADDR + 16'h0020;
+  localparam logic [15:0] COUNT_ADDR  = BASE_ADDR + 16'h0024;
+
+  logic [31:0] match_rdata;
+  logic        match;
+  logic [15:0] target;
+  logic [15:0] count;
+  logic [15:0] count_up;
+  logic [15:0] differ;
+  logic        at_target;
+  logic        counted;
+  logic        counted_q;
+  logic        target_read;
+  logic        count_read;
+
+  // ----------------------------------------------------------------------------
+  // Match under mask
+  // ----------------------------------------------------------------------------
+
+  // VALUE and MASK lie at the offsets of a masked comparator's words.
+  trig_mask_cmp #(
+    .BASE_ADDR (BASE_ADDR)
+  ) u_match (
+    .clk            (clk),
+    .test_enable    (test_enable),
+    .cfg_write      (cfg_write),
+    .cfg_addr       (cfg_addr),
+    .cfg_wdata      (cfg_wdata),
+    .cfg_rdata      (match_rdata),
+    .header         (header),
+    .header_present (header_present),
+    .hit            (match)
+  );
+
+  trig_cfg_word #(
+    .WIDTH (16)
+  ) u_target (
+    .clk          (clk),
+    .test_enable  (test_enable),
+    .write_enable (cfg_write & (cfg_addr == TARGET_ADDR[15:2])),
+    .wdata        (cfg_wdata[15:0]),
+    .q            (target)
+  );
+
+  // ----------------------------------------------------------------------------
+  // Count
+  // ----------------------------------------------------------------------------
+
+  // count + 1 == target without a carry chain: the bits in which they differ
+  // must be a run of ones up from bit 0, with count holding ones below the
+  // run's top bit and a zero at it. TARGET = 0 never matches, so the count
+  // then saturates.
+  assign differ    = count ^ target;
+  assign at_target = differ[0] & (&(differ[14:0] | ~differ[15:1])) & ((count & differ) == {1'b0, differ[15:1]});
+  assign counted   = taken & armed & match;
+  assign hit       = counted & at_target;
+  assign count_up  = count + 16'd1;
+
+  // The count moves at the edge after the hit edge, so the late match meets
+  // one flop and not the carry chain. Counted matches are at least three edges
+  // apart, and at_target still shows the hit edge's compare.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      counted_q <= 1'b0;
+    end else begin
+      counted_q <= counted;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || arming || (counted_q && at_target)) begin
+      count <= '0;
+    end else if (counted_q && !(&count)) begin
+      count <= count_up;
+    end
+  end
+
+  // Configuration writes need the block disarmed and arming clears the
+  // count, so a counted match never finds the count at or above a nonzero
+  // target.
+  below_target : assert property (
+    @(posedge clk) disable iff (!rst_n)
+    counted && (target != '0) |-> count < target
+  ) else $error("counted match with the count at or above its target");
+
+  count_current : assert property (
+    @(posedge clk) disable iff (!rst_n)
+    counted |-> !counted_q
+  ) else $error("counted match before the last count update landed");
+
+  // ----------------------------------------------------------------------------
+  // Read back
+  // ----------------------------------------------------------------------------
+
+  assign target_read = cfg_addr == TARGET_ADDR[15:2];
+  assign count_read  = cfg_addr == COUNT_ADDR[15:2];
+  assign cfg_rdata   = match_rdata | {16'b0, target_read ? target : 16'b0} | {16'b0, count_read ? count : 16'b0};
+
+endmodule
diff --git a/rtl/trig_pkg.sv b/rtl/trig_pkg.sv
index ae2db2b..b665c58 100644
--- a/rtl/trig_pkg.sv
+++ b/rtl/trig_pkg.sv
@@ -10,6 +10,7 @@ package trig_pkg;
 
   localparam int NUM_MASK_CMP  = 16;
   localparam int NUM_RANGE_CMP = 12;
+  localparam int NUM_COUNT_CMP = 2;
   localparam int NUM_GROUPS    = 6;
   localparam int NUM_HITS      = 36;
   localparam int NUM_EVENTS    = 48;
@@ -31,7 +32,7 @@ package trig_pkg;
   localparam int SLOT_PROTO  = 31;
   localparam int SLOT_ERROR  = 32;
   localparam int SLOT_KCHAR  = 33;
-  localparam int SLOT_SPARE  = 34;
+  localparam int SLOT_COUNT  = 34;
 
   // ----------------------------------------------------------------------------
   // Stream word, as carried by the input register and the delay line
@@ -106,11 +107,11 @@ package trig_pkg;
   localparam logic [15:0] A_RULE          = 16'h0100;   // 64 words, 4 * (4 * state + rule)
   localparam logic [15:0] A_RANGE         = 16'h0200;   // 12 blocks of 16 bytes
   localparam logic [15:0] A_MASK_CMP      = 16'h0400;   // 16 blocks of 64 bytes
-  localparam logic [15:0] A_RESERVED_B    = 16'h0800;   // 256 bytes held for rev B
+  localparam logic [15:0] A_COUNT_CMP     = 16'h0800;   // 2 blocks of 64 bytes
   localparam logic [15:0] A_SRAM          = 16'h1000;   // 6 windows of 4 KB
 
   localparam logic [31:0] ID_VALUE       = 32'h5452_4947;
-  localparam logic [7:0]  REVISION_CODE  = 8'h0A;
+  localparam logic [7:0]  REVISION_CODE  = 8'h0B;
   localparam logic [7:0]  METAL_REVISION = 8'h00;
 
 endpackage
diff --git a/rtl/trig_top.sv b/rtl/trig_top.sv
index 20d8342..21e828b 100644
--- a/rtl/trig_top.sv
+++ b/rtl/trig_top.sv
@@ -196,6 +196,7 @@ module trig_top
     .cfg_addr       (cfg_addr),
     .cfg_wdata      (cfg_wdata),
     .cfg_rdata      (cmp_rdata),
+    .armed          (armed),
     .win_token      (win_token),
     .win_taken      (win_taken),
     .win_incomplete (win_incomplete),
