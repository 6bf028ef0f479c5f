--- a/rtl/eme_ring.sv
+++ b/rtl/eme_ring.sv
@@ -10,6 +10,7 @@
 (
   input  logic                           clk_ring,
   input  logic                           rst_ring_n,
+  input  logic                           rst_ring_pin_n,
   input  logic                           clk_core,
   input  logic                           rst_core_n,
   input  logic                           test_mode,
@@ -27,7 +28,7 @@
   input  logic [WELL_W-1:0]              test_first_address,
   input  logic [2:0]                     test_first_element,
   input  logic                           test_first_background,
-  output logic                           test_request,
+  output logic                           test_request_core,
   output logic                           ring_out_valid,
   output logic [7:0]                     ring_out_data,
   output logic [WELLS-1:0]               enable_copy,
@@ -67,6 +68,7 @@
   logic [STATES-1:0][RECORD_W-1:0] initial_config;
   logic [WELLS-1:0] enable_config;
   logic request;
+  logic request_core;
   logic busy;
   logic [1:0] settle;
   logic done;
@@ -79,6 +81,7 @@
   logic clamp_status;
   logic clamp_ring;
   logic test_write;
+  logic test_request;
   logic test_busy;
   logic test_done;
   logic test_acknowledge_ring;
@@ -307,12 +310,20 @@
     .data_out(test_acknowledge_ring)
   );
 
+  // requests into clk_core
+  // Both requests reach the core only while the reset pin is high. At power-up the request
+  // registers are undefined until the ring reset has acted, and the core takes a request
+  // that is high when it leaves reset as a new one. The pin is low from power-up and rises
+  // only after the ring reset has acted, so the core sees 0 until the host writes.
+  assign request_core = request & rst_ring_pin_n;
+  assign test_request_core = test_request & rst_ring_pin_n;
+
   // core side
   eme_ring_core u_core (
     .clk(clk_core),
     .rst_n(rst_core_n),
     .test_mode(test_mode),
-    .request(request),
+    .request(request_core),
     .enable_config(enable_config),
     .step_config(step_word),
     .initial_config(initial_config),
--- a/rtl/granite_eme.sv
+++ b/rtl/granite_eme.sv
@@ -253,6 +253,7 @@
   eme_ring u_ring (
     .clk_ring(clk_ring),
     .rst_ring_n(ring_rst_n),
+    .rst_ring_pin_n(rst_ring_n),
     .clk_core(clk_core),
     .rst_core_n(core_rst_n),
     .test_mode(test_mode),
@@ -270,7 +271,7 @@
     .test_first_address(test_first_address),
     .test_first_element(test_first_element),
     .test_first_background(test_first_background),
-    .test_request(test_request),
+    .test_request_core(test_request),
     .ring_out_valid(ring_out_valid),
     .ring_out_data(ring_out_data),
     .enable_copy(enable_copy),
