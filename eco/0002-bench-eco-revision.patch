--- a/tb/quirpon_rts_tb.sv
+++ b/tb/quirpon_rts_tb.sv
@@ -42,7 +42,7 @@
 
   // Revision of the arbiter under test. The ECO revision grants an ACK
   // that restarts or closes the timer ahead of its connection's check.
-  localparam bit     ECO_REVISION = 1'b0;
+  localparam bit     ECO_REVISION = 1'b1;
 
   // Lead of an ACK at the pins over the rtx edge of an idle expiry from
   // which the ACK is served first, in cycles
