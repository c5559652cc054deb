Metal revision 1: decision bit 14 (FIRST) and REVISION [31:24] = 1.
Applied to rev A's sources, and to rev B's after its own patches.

--- a/rtl/trig_pkg.sv
+++ b/rtl/trig_pkg.sv
@@ -62,4 +62,5 @@
   localparam int D_RULE       = 8;    // 2 bits
   localparam int D_STATE      = 10;   // 4 bits
+  localparam int D_FIRST      = 14;   // metal revision 1
 
   // ----------------------------------------------------------------------------
@@ -114,3 +115,3 @@
-  localparam logic [7:0]  METAL_REVISION = 8'h00;
+  localparam logic [7:0]  METAL_REVISION = 8'h01;
 
 endpackage
--- a/rtl/trig_sequencer.sv
+++ b/rtl/trig_sequencer.sv
@@ -338,4 +338,7 @@
     next_decision[D_RULE +: 2]      = evaluate ? fired_index : '0;
     next_decision[D_STATE +: 4]     = evaluate ? state_after : '0;
+    // FIRST: the first trigger since arming, from STATUS.TRIGGERED as held
+    // before this decision edge (metal revision 1)
+    next_decision[D_FIRST]          = evaluate & fired_trigger & ~triggered;
   end
 
