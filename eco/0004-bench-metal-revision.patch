--- a/tb/quirpon_rts_tb.sv
+++ b/tb/quirpon_rts_tb.sv
@@ -55,7 +55,7 @@
 
   // Revision of the tick counter. The metal revision takes a TICK value
   // below 32 as 32, the older revisions take one below 16 as 16.
-  localparam bit     METAL_REVISION = 1'b0;
+  localparam bit     METAL_REVISION = 1'b1;
   localparam int     TICK_MIN       = METAL_REVISION ? 32 : 16;
 
   // ================================================================
