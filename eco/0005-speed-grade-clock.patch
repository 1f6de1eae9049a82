--- a/design.json
+++ b/design.json
@@ -27,7 +27,7 @@
   ],
   "inc": [],
   "clocks": [
-    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
+    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
     {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
   ],
   "reset": {"port": "rst_n", "active": "low", "sync": false},
