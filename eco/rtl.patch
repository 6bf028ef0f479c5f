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
@@ -66,6 +67,7 @@
   logic [15:0] enable_word [ENABLE_WORDS];
   logic [STATES-1:0][RECORD_W-1:0] initial_config;
   logic [WELLS-1:0] enable_config;
+  logic request_rst_n;
   logic request;
   logic busy;
   logic [1:0] settle;
@@ -215,26 +217,48 @@
   // commit handshake, ring side
   assign commit_write = write_strobe & (register_address == COMMIT_ADDRESS);
 
+  // The two request registers are also cleared by the reset pin itself, so
+  // that they are 0 from power-up even before clk_ring runs, and the core
+  // never takes an undefined request as a new one. They are released with
+  // the synchronized reset, which rises last.
+  assign request_rst_n = rst_ring_pin_n & rst_ring_n;
+
+  // The pin must rise while the synchronized reset is still low, or the
+  // gate would release the requests between two clk_ring edges. Each ring
+  // reset is held low for at least four running clk_ring cycles, which
+  // ensures it. In test mode the two are the same signal.
+  always @(posedge rst_ring_pin_n) begin
+    if (test_mode === 1'b0) begin
+      request_release: assert (rst_ring_n !== 1'b1);
+    end
+  end
+
+  always_ff @(posedge clk_ring or negedge request_rst_n) begin
+    if (!request_rst_n) begin
+      request <= 1'b0;
+    end else if (commit_write) begin
+      request <= 1'b1;
+    end else if (request && acknowledge_ring) begin
+      request <= 1'b0;
+    end
+  end
+
   // configured is read at least three ring cycles after the request falls.
   // A core that left reset just before the fall copies once more and sets
   // configured up to four core cycles (40 ns) later, and its synchronizer
   // takes two more ring cycles.
   always_ff @(posedge clk_ring or negedge rst_ring_n) begin
     if (!rst_ring_n) begin
-      request <= 1'b0;
       busy <= 1'b0;
       settle <= 2'b00;
       done <= 1'b0;
       failed <= 1'b0;
     end else if (commit_write) begin
-      request <= 1'b1;
       busy <= 1'b1;
       done <= 1'b0;
       failed <= 1'b0;
     end else if (request) begin
-      if (acknowledge_ring) begin
-        request <= 1'b0;
-      end
+      // busy and settle wait for the request to fall
     end else if (settle[1]) begin
       settle <= 2'b00;
       busy <= 1'b0;
@@ -255,19 +279,25 @@
   assign test_fail = test_done & completed_ring & (|fail_ring);
   assign test_aborted = test_done & ~completed_ring;
 
+  always_ff @(posedge clk_ring or negedge request_rst_n) begin
+    if (!request_rst_n) begin
+      test_request <= 1'b0;
+    end else if (test_write) begin
+      test_request <= 1'b1;
+    end else if (test_request && test_acknowledge_ring) begin
+      test_request <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk_ring or negedge rst_ring_n) begin
     if (!rst_ring_n) begin
-      test_request <= 1'b0;
       test_busy <= 1'b0;
       test_done <= 1'b0;
     end else if (test_write) begin
-      test_request <= 1'b1;
       test_busy <= 1'b1;
       test_done <= 1'b0;
     end else if (test_request) begin
-      if (test_acknowledge_ring) begin
-        test_request <= 1'b0;
-      end
+      // test_busy waits for the request to fall
     end else if (test_busy && !test_acknowledge_ring) begin
       test_busy <= 1'b0;
       test_done <= 1'b1;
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
