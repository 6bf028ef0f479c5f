diff --git a/rtl/eme_resp.sv b/rtl/eme_resp.sv
index 179a0a8..6ab097c 100644
--- a/rtl/eme_resp.sv
+++ b/rtl/eme_resp.sv
@@ -3,7 +3,8 @@
 // exponent 2^-u from a 32-entry table. The exponents are normalized by their
 // sum through a reciprocal table into 8-bit responsibilities, which are
 // registered at P9 for the update lanes and, with the winner and the well,
-// in the result register at P10.
+// in the result register at P10. Every valid sample gives a result, and a
+// disabled well's result carries state 7 (no call) in place of the winner.
 module eme_resp
   import eme_pkg::*;
 (
@@ -22,6 +23,7 @@ module eme_resp
 );
 
   localparam int DIST_W = LL_W;
+  localparam logic [2:0] NO_CALL = 3'd7;
 
   logic clk_p7;
   logic clk_p8;
@@ -29,7 +31,7 @@ module eme_resp
   logic clk_result;
   logic result_load;
 
-  assign result_load = stage_valid[9] && enable_p9;
+  assign result_load = stage_valid[9];
 
   eme_clock_gate u_gate_p7 (
     .clk(clk),
@@ -207,7 +209,7 @@ module eme_resp
       res_resp <= '0;
     end else begin
       res_well <= well_p9;
-      res_state <= winner_p9;
+      res_state <= enable_p9 ? winner_p9 : NO_CALL;
       for (int s = 0; s < STATES; s++) begin
         res_resp[s*RESP_W +: RESP_W] <= resp_p9[s];
       end
