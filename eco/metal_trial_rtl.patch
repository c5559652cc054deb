--- a/rtl/trig_pkg.sv
+++ b/rtl/trig_pkg.sv
@@ -111,6 +111,6 @@
 
   localparam logic [31:0] ID_VALUE       = 32'h5452_4947;
   localparam logic [7:0]  REVISION_CODE  = 8'h0A;
-  localparam logic [7:0]  METAL_REVISION = 8'h00;
+  localparam logic [7:0]  METAL_REVISION = 8'h01;
 
 endpackage
