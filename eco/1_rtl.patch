diff --git a/rtl/top/lms_engine.sv b/rtl/top/lms_engine.sv
index 721bd12..37aea7b 100644
--- a/rtl/top/lms_engine.sv
+++ b/rtl/top/lms_engine.sv
@@ -97,7 +97,8 @@ module lms_engine
 
   // The gradient is shifted by the step on its way in, with the settings
   // that the slot one edge later will use. One extra bit below the point
-  // keeps the rounding bit after the shift.
+  // keeps the rounding bit after the shift. A step of 15 holds the class:
+  // the slot then counts as not seen and makes no write.
   logic               gradient_valid;
   logic               gradient_seen;
   logic [3:0]         step;
@@ -125,7 +126,7 @@ module lms_engine
   end
 
   always_ff @(posedge return_clk) begin
-    gradient_seen <= return_seen;
+    gradient_seen <= return_seen && step != 4'd15;
     step_shift    <= step_scaled[18:1];
     step_round    <= step_scaled[0];
   end
