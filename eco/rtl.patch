--- a/rtl/eme_input.sv
+++ b/rtl/eme_input.sv
@@ -2,8 +2,9 @@
 // and the wells to P10. The well in P0 is compared with the tracker and the
 // outcome is registered at P1: a match at P8, P9 or P10 selects a forwarded
 // record and suppresses the macro read, and a match at P1 to P7 is an illegal
-// repeat. The same outcome tells the banks when their read and copy registers
-// must load. Samples are dropped at P1 while the core is not configured.
+// repeat unless the sample restarts. The same outcome tells the banks when
+// their read and copy registers must load. Samples are dropped at P1 while the
+// core is not configured.
 module eme_input
   import eme_pkg::*;
 (
@@ -157,11 +158,13 @@
   assign p12_load = valid[11] & select_p1[0][2];
 
   // illegal repeat
+  // A restart takes the initial records and its write-back replaces that of
+  // the earlier sample, so it is no illegal repeat at any distance.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       illegal_event <= 1'b0;
     end else begin
-      illegal_event <= valid[0] & configured & (|match[7:1]);
+      illegal_event <= valid[0] & configured & ~restart_p0 & (|match[7:1]);
     end
   end
 
