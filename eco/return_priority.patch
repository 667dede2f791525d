--- a/rtl/pim_bank_arbiter.sv
+++ b/rtl/pim_bank_arbiter.sv
@@ -18,7 +18,7 @@
 
   logic return_first;
 
-  // a full return buffer takes the port ahead of every writeback
+  // a return buffer at the priority threshold takes the port ahead of every writeback
   assign return_first    = return_valid && return_priority;
   assign writeback_grant = writeback_valid && !return_first;
   assign slide_grant     = slide_valid && !writeback_valid && !return_first;
--- a/rtl/pim_lane.sv
+++ b/rtl/pim_lane.sv
@@ -280,7 +280,7 @@
 
   // return priority threshold
   // the ECO lowers this comparison to three, so it stays a single compare on the occupancy register.
-  assign return_priority = return_count >= 3'd4;
+  assign return_priority = return_count >= 3'd3;
 
   // write candidates per bank
   assign head_write = head_valid && !(return_priority && return_bank == head_bank);
