ECO 1, follower freeze: a follower drops the broadcast loads of a frozen rail.

--- a/rtl/top/lms_engine.sv
+++ b/rtl/top/lms_engine.sv
@@ -171,7 +171,8 @@
   logic [15:0] current;
 
   // Only a leader sends reads, so an update never meets a broadcast load.
-  assign load_write   = load_valid && load_index < INDEX_COUNT && !seed_write && !refresh;
+  // A follower drops the loads that reach a frozen rail.
+  assign load_write   = load_valid && !freeze && load_index < INDEX_COUNT && !seed_write && !refresh;
   assign update_write = gradient_valid && gradient_seen;
   assign write_fire   = seed_write || refresh || load_write || update_write;
   assign leader_valid = seed_write || refresh || update_write;
