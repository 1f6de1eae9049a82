--- a/rtl/qr_tick.sv
+++ b/rtl/qr_tick.sv
@@ -11,7 +11,7 @@
   output logic              tick_soon
 );
 
-  localparam logic [15:0] PERIOD_MIN = 16'd16;
+  localparam logic [15:0] PERIOD_MIN = 16'd32;
 
   logic [15:0] period;
   logic [15:0] cycle_count;
