diff --git a/design.json b/design.json
index cd5ab83..e795c50 100644
--- a/design.json
+++ b/design.json
@@ -55,18 +55,18 @@
     "data": [],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=restart",
-      "+test=enables",
-      "+test=extreme",
-      "+test=ring",
-      "+test=ring_reset",
-      "+test=core_reset",
-      "+test=commit",
-      "+test=weight",
-      "+test=records",
-      "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=workload +power_up=core_first_1 +power_up_case",
+      "+test=restart +power_up=core_first_10",
+      "+test=enables +power_up=core_first_2 +power_up_case",
+      "+test=extreme +power_up=core_first_10 +power_up_case",
+      "+test=ring +power_up=ring_first",
+      "+test=ring_reset +power_up=core_first_2",
+      "+test=core_reset +power_up=ring_late",
+      "+test=commit +power_up=ring_late +power_up_case",
+      "+test=weight +power_up=together +power_up_case",
+      "+test=records +power_up=ring_first +power_up_case",
+      "+test=random +seed=1 +power_up=together",
+      "+test=random +seed=2 +power_up=core_first_1"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/tb/granite_eme_tb.sv b/tb/granite_eme_tb.sv
index a4e7c6e..1dc8f02 100644
--- a/tb/granite_eme_tb.sv
+++ b/tb/granite_eme_tb.sv
@@ -18,6 +18,7 @@ module granite_eme_tb;
   localparam int TRAFFIC_IDLE = 0;
   localparam int TRAFFIC_BACKGROUND = 1;
   localparam int TRAFFIC_WINDOW = 2;
+  localparam int TRAFFIC_POWER_UP = 3;
 
   localparam int SAMPLES_NORMAL = 0;
   localparam int SAMPLES_DARK = 1;
@@ -58,6 +59,15 @@ module granite_eme_tb;
   localparam int STATUS_UNCHECKED = 2;
   localparam int STATUS_EXCEPT_REPEAT = 3;
 
+  // power-up: clock edges before a pin that starts high falls, earliest core
+  // edge E, clk_ring edges with the ring reset low, core cycles of samples
+  // after E, and core cycles from E to the first clk_ring edge in ring_late
+  localparam int POWER_UP_HIGH_EDGES = 2;
+  localparam int POWER_UP_RUN_EDGE = 10;
+  localparam int POWER_UP_RING_EDGES = 6;
+  localparam int POWER_UP_SAMPLES = 64;
+  localparam int RING_LATE_CYCLES = 48;
+
   typedef struct packed {
     logic valid;
     logic [WELL_W-1:0] well;
@@ -151,6 +161,11 @@ module granite_eme_tb;
   real ring_stretch_request;
   real watchdog_ns;
   bit clocks_enabled = 1'b0;
+  string power_up_order;
+  bit power_up_case;
+  int power_up_lead;
+  int ring_reset_edges;
+  bit ring_starts_high;
   int errors;
   tb_random rng;
   tb_random phase_rng;
@@ -321,6 +336,26 @@ module granite_eme_tb;
   int mbist_schedules_checked;
   int mbist_words_checked;
 
+  // power-up events: E, the core's first edge out of reset, and A, the edge
+  // at which the ring reset acts
+  int core_start_edges;
+  int ring_start_edges;
+  int core_low_edges;
+  int core_high_edges;
+  int core_run_edge;
+  real core_run_time;
+  int ring_low_edges;
+  bit ring_released;
+  int ring_act_edge;
+  real ring_act_time;
+  real ring_start_time;
+  bit results_watch;
+  bit writes_watch;
+  int power_up_start;
+  bit power_up_testing;
+  bit power_up_tested;
+  bit [WELLS-1:0] march_wells;
+
   // a commit under a core reset, read by the rule's rows
   bit commit_rule;
   bit commit_overlapped;
@@ -355,6 +390,18 @@ module granite_eme_tb;
     end
   end
 
+  // The ring pin falls 1 ps after time 0, before any clock edge, except in
+  // the ring_first order. The core pin starts high and falls after clk_core
+  // edge 1, once its synchronizer has taken a 1. An asynchronous clear needs
+  // a falling edge in simulation, and a synchronizer that starts at 0 in a
+  // two-state run would otherwise leave the clock-gated flops at their start
+  // values.
+  initial begin
+    #0.001;
+    if (!ring_starts_high)
+      rst_ring_n = 1'b0;
+  end
+
   // A requested stretch lengthens one high phase of clk_ring, which moves its
   // phase against clk_core without ever shortening a cycle.
   initial begin
@@ -543,12 +590,20 @@ module granite_eme_tb;
     return action;
   endfunction
 
+  // random wells, some restarted, from the cycle in which the core reset pin rises
+  function automatic core_action_t power_up_action(int cycle);
+    if (cycle <= core_reset_last || rng.chance(20))
+      return idle_action();
+    return make_sample(rng.range(0, WELLS - 1), rng.chance(30));
+  endfunction
+
   function automatic core_action_t next_core_action(int cycle);
     if (core_queue.size() > 0)
       return core_queue.pop_front();
     case (traffic_mode)
       TRAFFIC_BACKGROUND: return background_action(cycle);
       TRAFFIC_WINDOW: return window_action(cycle);
+      TRAFFIC_POWER_UP: return power_up_action(cycle);
       default: return idle_action();
     endcase
   endfunction
@@ -577,6 +632,12 @@ module granite_eme_tb;
   function automatic void check_core_outputs(int cycle);
     core_result_t observed = out_history[cycle % HISTORY];
 
+    // The power-up reset acts at edge 3, and the outputs are undefined before.
+    if (cycle <= POWER_UP_HIGH_EDGES + 1)
+      return;
+    if (results_watch && observed.valid === 1'b1 && !result_unchecked(cycle))
+      report_error($sformatf("res_valid is high before the first commit (well %0d, %s)", observed.well,
+                             result_text(observed.state, observed.resp)));
     if (!core_reset_seen) begin
       if (core_normal(cycle - 1))
         return;
@@ -621,8 +682,21 @@ module granite_eme_tb;
       out_history[slot] = {res_valid, res_well, res_state, res_resp};
       check_core_outputs(core_cycle);
 
+      // The macros may take the start values of their pins up to edge 3, where
+      // the power-up reset acts, so accesses are counted from edge 4 on.
+      if (core_cycle == POWER_UP_HIGH_EDGES + 2)
+        eme_sram_fault_pkg::clear_counts();
+
       level = !(core_cycle >= core_reset_first && core_cycle <= core_reset_last);
       action = next_core_action(core_cycle);
+      // After the power-up test every record holds the March pattern. A well's
+      // samples go as restarts until one is sent after the model has taken the
+      // first commit, because those before it are dropped.
+      if (action.valid && march_wells[action.well]) begin
+        action.restart = 1'b1;
+        if (configured_once)
+          march_wells[action.well] = 1'b0;
+      end
       rst_core_n = level;
       test_mode = core_cycle >= test_mode_first && core_cycle <= test_mode_last;
       scan_en = core_cycle >= scan_first && core_cycle <= scan_last;
@@ -654,6 +728,43 @@ module granite_eme_tb;
     if (clocks_enabled)
       ring_edge_time[ring_cycle % HISTORY] = $realtime;
 
+  // power-up events
+  always @(posedge clk_core)
+    if (clocks_enabled) begin
+      if (core_run_edge < 0) begin
+        if (rst_core_n === 1'b1 && core_low_edges == 0)
+          core_start_edges++;
+        else if (rst_core_n === 1'b1) begin
+          core_high_edges++;
+          if (core_high_edges == 3) begin
+            core_run_edge = core_cycle;
+            core_run_time = $realtime;
+          end
+        end else begin
+          core_low_edges++;
+          core_high_edges = 0;
+        end
+      end
+    end
+
+  always @(posedge clk_ring)
+    if (clocks_enabled) begin
+      if (ring_start_time < 0.0)
+        ring_start_time = $realtime;
+      if (rst_ring_n === 1'b1 && ring_low_edges == 0)
+        ring_start_edges++;
+      else if (!ring_released) begin
+        if (rst_ring_n === 1'b0) begin
+          ring_low_edges++;
+          if (ring_low_edges == 2) begin
+            ring_act_edge = ring_cycle;
+            ring_act_time = $realtime;
+          end
+        end else
+          ring_released = 1'b1;
+      end
+    end
+
   // scoreboard
 
   function automatic void apply_model_config(eme_config_t config_value);
@@ -1023,7 +1134,7 @@ module granite_eme_tb;
   // ring pins, cycle by cycle
 
   function automatic bit ring_rst_at(int cycle);
-    return cycle < 1 ? 1'b1 : ring_rst_history[cycle % HISTORY];
+    return cycle < 1 ? ring_starts_high : ring_rst_history[cycle % HISTORY];
   endfunction
 
   function automatic bit ring_normal(int edge_cycle);
@@ -1445,6 +1556,8 @@ module granite_eme_tb;
   function automatic void check_ring_outputs(int cycle);
     ring_expect_t wanted = ring_expect[cycle % HISTORY];
 
+    if (ring_starts_high ? cycle <= POWER_UP_HIGH_EDGES + 1 : cycle < 2)
+      return;
     if (!ring_reset_seen) begin
       if (ring_normal(cycle - 1))
         return;
@@ -1506,6 +1619,12 @@ module granite_eme_tb;
     ring_frame frame = new(next_tag);
     frames[next_tag] = frame;
     next_tag++;
+    if (command == CMD_WRITE && (address == REG_COMMIT || address == REG_MBIST) && writes_watch) begin
+      writes_watch = 1'b0;
+      check_macros_unwritten($sformatf("before the first %s write", address == REG_COMMIT ? "COMMIT" : "MBIST"));
+    end
+    if (command == CMD_WRITE && address == REG_COMMIT)
+      results_watch = 1'b0;
     frame.bytes.push_back(first);
     frame.bytes.push_back(command);
     frame.bytes.push_back(address);
@@ -1735,19 +1854,109 @@ module granite_eme_tb;
     $display("NOTE status %s: STATUS %03b, model certain %03b possible %03b", where, value[2:0], certain, possible);
   endtask
 
-  // Both resets start high and then fall, so that the synchronized resets
-  // fall too. A reset that is low from time 0 has no falling edge, and in
-  // simulation it would not clear a flop whose clock is gated off.
-  // The core reset ends after the ring reset has acted, as the interface
-  // asks at power-up: until then the ring's requests are undefined, and the
-  // core would take one as a start.
+  // Reset releases and the start of clk_ring for the run's power-up order,
+  // set before the clocks start. The ring pin is low from time 0, so the ring
+  // reset acts at ring edge 1 (A). The core pin is low from cycle 2, and the
+  // core runs from edge run_edge (E), two edges after its pin rises. A
+  // core-first order puts A a quarter cycle after edge E + k and the together
+  // order a quarter cycle before E, so that no ring edge meets a core edge.
+  //
+  // In ring_first the ring pin starts high as well and falls after two
+  // clk_ring edges, which moves A to ring edge 3. The ring's test results sit
+  // on a gated clock, and without a falling edge of the ring reset a two-state
+  // start leaves them at their start values until the first MBIST write, and
+  // the ring run reads them before that. The core is still in reset then, so
+  // the order's outcome does not depend on it.
+  function automatic void plan_power_up();
+    real first_edge = 0.001 + core_low_ns;
+    real ring_a;
+    real offset = 0.0;
+    int run_edge = POWER_UP_RUN_EDGE;
+
+    power_up_lead = -1;
+    case (power_up_order)
+      "core_first_1": power_up_lead = 1;
+      "core_first_2": power_up_lead = 2;
+      "core_first_10": power_up_lead = 10;
+      "together", "ring_late", "ring_first": ;
+      default: report_error($sformatf("unknown power-up order %s", power_up_order));
+    endcase
+    ring_starts_high = power_up_order == "ring_first";
+    ring_reset_first = ring_starts_high ? POWER_UP_HIGH_EDGES : 0;
+    ring_a = 0.001 + real'(2 * ring_reset_first + 3) * RING_HALF_NS;
+
+    if (power_up_lead > 0 || power_up_order == "together") begin
+      offset = power_up_lead > 0 ? (real'(power_up_lead) + 0.25) * core_period : -0.25 * core_period;
+      while (first_edge + real'(run_edge) * core_period + offset < ring_a)
+        run_edge++;
+      ring_phase = first_edge + real'(run_edge) * core_period + offset - ring_a;
+    end else if (power_up_order == "ring_late") begin
+      // first clk_ring edge half a cycle after core edge E + RING_LATE_CYCLES
+      ring_phase = first_edge + (real'(run_edge + RING_LATE_CYCLES) + 0.5) * core_period - 0.001 - RING_HALF_NS;
+    end else begin
+      // E at least four core cycles after A
+      while (first_edge + real'(run_edge) * core_period < ring_a + ring_phase + 4.0 * core_period)
+        run_edge++;
+    end
+    ring_phase = real'(int'(ring_phase * 1000.0)) / 1000.0;
+
+    core_reset_first = POWER_UP_HIGH_EDGES;
+    core_reset_last = run_edge - 3;
+    ring_reset_last = ring_reset_first + ring_reset_edges - 1;
+    traffic_mode = TRAFFIC_POWER_UP;
+    results_watch = 1'b1;
+    writes_watch = 1'b1;
+  endfunction
+
+  // no write and no access of the wrong port since core edge 2
+  function automatic void check_macros_unwritten(string where);
+    for (int m = 0; m < eme_mbist_model_pkg::MACROS; m++)
+      if (eme_sram_fault_pkg::writes[m] != 0 || eme_sram_fault_pkg::others[m] != 0)
+        report_error($sformatf("macro %0d saw %0d writes and %0d other operations %s, before the first commit", m,
+                               eme_sram_fault_pkg::writes[m], eme_sram_fault_pkg::others[m], where));
+  endfunction
+
+  function automatic void check_power_up_order();
+    real lead;
+    bit held = core_low_edges >= 4 && ring_low_edges >= 4;
+    bit kept;
+
+    if (core_run_edge < 0 || ring_act_edge < 0) begin
+      report_error($sformatf("power-up %s: %s", power_up_order, core_run_edge < 0 ? "the core never left reset" :
+                             "the ring reset never acted"));
+      return;
+    end
+    lead = (ring_act_time - core_run_time) / core_period;
+    $display("NOTE power-up %s: E at core edge %0d (%0.3f ns), A at ring edge %0d (%0.3f ns), A - E = %0.2f clk_core cycles, first clk_ring edge at %0.3f ns (%0.2f clk_core cycles after E)",
+             power_up_order, core_run_edge, core_run_time, ring_act_edge, ring_act_time, lead, ring_start_time,
+             (ring_start_time - core_run_time) / core_period);
+    $display("NOTE power-up resets high for %0d clk_core and %0d clk_ring edges, then low for %0d and %0d",
+             core_start_edges, ring_start_edges, core_low_edges, ring_low_edges);
+    if (core_start_edges != POWER_UP_HIGH_EDGES || ring_start_edges != (ring_starts_high ? POWER_UP_HIGH_EDGES : 0))
+      report_error($sformatf("power-up reset pins high for %0d clk_core and %0d clk_ring edges before they fell",
+                             core_start_edges, ring_start_edges));
+    if (!held)
+      report_error($sformatf("power-up resets held for %0d clk_core and %0d clk_ring edges, at least 4 of each",
+                             core_low_edges, ring_low_edges));
+    case (power_up_order)
+      "together": kept = lead > -1.0 && lead < 1.0;
+      "ring_late": kept = ring_start_time >= core_run_time + 40.0 * core_period;
+      "ring_first": kept = ring_act_time < core_run_time - EDGE_RACE_NS;
+      default: kept = lead >= real'(power_up_lead) && lead < real'(power_up_lead + 1);
+    endcase
+    if (!kept)
+      report_error($sformatf("power-up order %s did not happen: A - E = %0.2f clk_core cycles", power_up_order, lead));
+  endfunction
+
+  // Samples run from the core's release until both domains are out of reset
+  // and the core has run for POWER_UP_SAMPLES cycles. None may give a result
+  // or write a macro.
   task automatic power_up();
-    core_reset_first = 4;
-    core_reset_last = 60;
-    ring_reset_first = 4;
-    ring_reset_last = 9;
-    while (ring_cycle < ring_reset_last + 3 || core_cycle < core_reset_last + 3)
-      @(posedge clk_ring);
+    while (ring_cycle < ring_reset_last + 3 || core_cycle < core_reset_last + 3 + POWER_UP_SAMPLES)
+      @(posedge clk_core);
+    core_quiesce();
+    check_power_up_order();
+    check_macros_unwritten("after power-up");
   endtask
 
   function automatic eme_config_t default_config(int k);
@@ -1779,9 +1988,12 @@ module granite_eme_tb;
     commit_and_follow(config_value);
   endtask
 
-  // power-up, every configuration word, first commits
+  // power-up, the power-up self-test in a power-up case run, every
+  // configuration word, first commits
   task automatic start_run(eme_config_t config_value);
     power_up();
+    if (power_up_case)
+      power_up_self_test(config_value);
     write_config(config_value, 1'b0);
     first_commits(config_value);
   endtask
@@ -1998,6 +2210,11 @@ module granite_eme_tb;
   // Samples whose P1 edge follows s are dropped, and the model takes the
   // test's leftover records at s.
   task automatic mbist_begin(int start);
+    if (power_up_testing) begin
+      power_up_start = start;
+      march_wells = '1;
+    end else
+      march_wells = '0;
     mbist_start_cycle = start;
     mbist_checked = 1'b0;
     model_test_cycles.push_back(start);
@@ -2025,6 +2242,8 @@ module granite_eme_tb;
     after_core_edge(start + SELECT_EDGE - 1);
     start_time = core_edge_time[start % HISTORY];
     mbist_start_time = start_time;
+    if (start == power_up_start)
+      check_macros_unwritten("up to the power-up self-test's select edge");
     apply_faults();
     eme_sram_fault_pkg::clear_counts();
     self_test.clear();
@@ -2115,7 +2334,8 @@ module granite_eme_tb;
     bit [15:0] pending_value;
     bit [7:0] pending_address;
     bit pending_valid = 1'b0;
-    bit probe_late = mbist_runs % 2 == 1;
+    // the power-up test is left out of the turns, so the run's own tests keep theirs
+    bit probe_late = (mbist_runs - int'(power_up_tested)) % 2 == 1;
     bit probed = 1'b0;
     int reads = 0;
     int first_cycle;
@@ -2246,6 +2466,36 @@ module granite_eme_tb;
     check_switch_edge(idle_edge, where);
   endtask
 
+  // The test after power-up, then the configuration and the first commit
+  // with samples running. The test leaves the March pattern in every record,
+  // so the first sample of each well after it is sent as a restart.
+  task automatic power_up_self_test(eme_config_t config_value);
+    int rw_first;
+    int rw_last;
+
+    power_up_testing = 1'b1;
+    self_test_run("power-up self-test");
+    power_up_testing = 1'b0;
+    power_up_tested = 1'b1;
+    write_config(config_value, 1'b0);
+    core_config = config_value;
+    background(rng.range(0, WELLS - 64), 64, 10, 0, 20);
+    commit_after_test("first commit after the power-up self-test");
+    core_quiesce();
+
+    // M1 to M4 of background 0, the read-and-write elements
+    rw_first = power_up_start + FIRST_OPERATION + ELEMENT_CYCLES;
+    rw_last = power_up_start + FIRST_OPERATION + 5 * ELEMENT_CYCLES - 1;
+    if (test_name == "workload") begin
+      $display("FIGURE mbist_start_ns %0.0f", real'(power_up_start) * core_period);
+      $display("FIGURE mbist_rw_start_ns %0.0f", real'(rw_first) * core_period);
+      $display("FIGURE mbist_rw_end_ns %0.0f", real'(rw_last) * core_period);
+      $display("FIGURE mbist_end_ns %0.0f", real'(power_up_start + TEST_CYCLES) * core_period);
+    end else
+      $display("NOTE power-up self-test from core edge %0d, M1 to M4 of background 0 from %0d to %0d, end at %0d",
+               power_up_start, rw_first, rw_last, power_up_start + TEST_CYCLES);
+  endtask
+
   // a test started now, left to its own devices
   task automatic self_test_start(output int start);
     ring_frame frame;
@@ -4256,6 +4506,23 @@ module granite_eme_tb;
     mbist_clear_values();
     foreach (mbist_final[index])
       mbist_final[index] = 16'h0000;
+    core_start_edges = 0;
+    ring_start_edges = 0;
+    core_low_edges = 0;
+    core_high_edges = 0;
+    core_run_edge = -1;
+    core_run_time = -1.0;
+    ring_low_edges = 0;
+    ring_released = 1'b0;
+    ring_act_edge = -1;
+    ring_act_time = -1.0;
+    ring_start_time = -1.0;
+    results_watch = 1'b0;
+    writes_watch = 1'b0;
+    power_up_start = -1;
+    power_up_testing = 1'b0;
+    power_up_tested = 1'b0;
+    march_wells = '0;
     foreach (distance_checked[index])
       distance_checked[index] = 0;
     for (int index = 0; index < HISTORY; index++) begin
@@ -4303,6 +4570,11 @@ module granite_eme_tb;
       seed = 1;
     if (!$value$plusargs("period_ns=%f", core_period))
       core_period = 10.0;
+    if (!$value$plusargs("power_up=%s", power_up_order))
+      power_up_order = "ring_first";
+    power_up_case = $test$plusargs("power_up_case");
+    if (!$value$plusargs("ring_reset_edges=%d", ring_reset_edges))
+      ring_reset_edges = POWER_UP_RING_EDGES;
     core_period_ps = int'(core_period * 1000.0);
     core_period = real'(core_period_ps) / 1000.0;
     core_high_ns = real'(core_period_ps / 2) / 1000.0;
@@ -4313,10 +4585,17 @@ module granite_eme_tb;
     model = new();
     self_test = new();
     init_state();
+    plan_power_up();
     set_commit_bound();
-    watchdog_ns = watchdog_for(test_name);
+    watchdog_ns = watchdog_for(test_name) + ring_phase;
+    if (power_up_case)
+      watchdog_ns += 3.0 * (real'(TEST_CYCLES) * core_period + 40_000.0);
     $display("NOTE test %s, seed %0d, clk_core %0.3f ns, clk_ring %0.1f ns", test_name, seed, core_period,
              2.0 * RING_HALF_NS);
+    $display("NOTE power-up order %s, core reset pin low in cycles %0d to %0d, clk_ring phase %0.3f ns, ring reset pin low in ring cycles %0d to %0d",
+             power_up_order, core_reset_first, core_reset_last, ring_phase, ring_reset_first, ring_reset_last);
+    if (power_up_case)
+      $display("NOTE power-up case: self-test, configuration and first commit before the run's own stimulus");
     $display("NOTE COMMIT busy for %0d to %0d ring cycles by the bound", commit_min, commit_max);
     clocks_enabled = 1;
 
@@ -4353,6 +4632,8 @@ module granite_eme_tb;
     core_quiesce();
     if (switch_active)
       report_error("a commit under traffic was never closed");
+    if (power_up_case && !power_up_tested)
+      report_error($sformatf("test %s has no power-up self-test", test_name));
     report_figure("no_call_checked", no_call_checked, !test_is("repeat", "extreme", "ring", "weight") &&
                   test_name != "records");
     report_figure("dropped_power_up_checked", dropped_power_up_checked, test_is("core_reset", "random"));
