--- a/tb/pim_tb.sv
+++ b/tb/pim_tb.sv
@@ -17,7 +17,7 @@
   localparam real ALU_RATE = 256.0;
 
   // return priority rounds, whose threshold is the revision's
-  localparam int PRIORITY_ENTRIES = 4;
+  localparam int PRIORITY_ENTRIES = 3;
   localparam int PRIORITY_ALUS = 24;
   localparam int PRIORITY_STALL = 12;
   localparam int PRIORITY_RESET_STALL = 40;
