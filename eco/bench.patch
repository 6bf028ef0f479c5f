--- a/design.json
+++ b/design.json
@@ -54,7 +54,7 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=repeat",
+      "+test=restart",
       "+test=enables",
       "+test=extreme",
       "+test=ring",
--- a/tb/eme_model_pkg.sv
+++ b/tb/eme_model_pkg.sv
@@ -558,7 +558,8 @@
       accepted++;
       if (forwarded >= 0 && !restart)
         forwards++;
-      if (repeated) begin
+      // a restart is no illegal repeat at any distance
+      if (repeated && !restart) begin
         repeats++;
         raise_status(STATUS_REPEAT, cycle);
       end
--- a/tb/granite_eme_tb.sv
+++ b/tb/granite_eme_tb.sv
@@ -47,6 +47,7 @@
   localparam int STATUS_FULL = 0;
   localparam int STATUS_CONFIGURED_ONLY = 1;
   localparam int STATUS_UNCHECKED = 2;
+  localparam int STATUS_EXCEPT_REPEAT = 3;
 
   typedef struct packed {
     logic valid;
@@ -146,6 +147,8 @@
   int core_cycle;
   int core_reset_first;
   int core_reset_last;
+  int test_mode_first;
+  int test_mode_last;
   int last_valid_cycle;
   core_action_t in_history [HISTORY];
   core_result_t out_history [HISTORY];
@@ -514,6 +517,13 @@
     end
     if ($isunknown(observed.valid))
       report_error("res_valid is unknown after reset");
+
+    // The open clock gates load the result fields while test_mode is high.
+    if (cycle >= test_mode_first && cycle <= test_mode_last + 1) begin
+      hold_result = observed;
+      return;
+    end
+
     if (!core_normal(cycle - 1)) begin
       if (observed != '0)
         report_error($sformatf("res_ pins are not zero while the core is in reset (valid %b, well %0d, %s)",
@@ -547,6 +557,7 @@
       level = !(core_cycle >= core_reset_first && core_cycle <= core_reset_last);
       action = next_core_action(core_cycle);
       rst_core_n = level;
+      test_mode = core_cycle >= test_mode_first && core_cycle <= test_mode_last;
       smp_valid = action.valid;
       smp_well = action.well;
       smp_x0 = action.x0;
@@ -968,6 +979,8 @@
       mask[2:1] = 2'b00;
     else if (status_mode == STATUS_UNCHECKED)
       mask[2:0] = 3'b000;
+    else if (status_mode == STATUS_EXCEPT_REPEAT)
+      mask[STATUS_REPEAT] = 1'b0;
   endfunction
 
   function automatic void expected_read(bit [7:0] address, output bit [15:0] value, output bit [15:0] mask);
@@ -1521,6 +1534,7 @@
       "weight": return 400_000.0;
       "random": return 1_200_000.0;
       "records": return 1_500_000.0;
+      "restart": return 1_000_000.0;
       default: return 10_000.0;
     endcase
   endfunction
@@ -2628,6 +2642,271 @@
     end
   endtask
 
+  // restarts among other wells' samples, and resets with test_mode high
+
+  int filler_wells [$];
+
+  function automatic core_action_t filler_sample();
+    int well = filler_wells.pop_front();
+    filler_wells.push_back(well);
+    return make_sample(well, 1'b0);
+  endfunction
+
+  function automatic string sample_text(bit restart);
+    return restart ? "a restart" : "a plain sample";
+  endfunction
+
+  // illegal-repeat bit in the model and in STATUS
+  task automatic check_repeat_bit(string where, bit expected);
+    bit [15:0] value;
+    bit [2:0] certain;
+    bit [2:0] possible;
+
+    core_quiesce();
+    core_wait(MODEL_LAG + 4);
+    ring_cycles(4);
+    model.get_status(certain, possible);
+    if (certain[STATUS_REPEAT] != expected || possible[STATUS_REPEAT] != expected)
+      report_error($sformatf("the model's illegal-repeat bit is %b %s, expected %b", certain[STATUS_REPEAT], where,
+                             expected));
+    status_mode = STATUS_EXCEPT_REPEAT;
+    ring_read(REG_STATUS, value);
+    status_mode = STATUS_FULL;
+    $display("NOTE status %s: STATUS %03b, model certain %03b possible %03b", where, value[2:0], certain, possible);
+    if (value[STATUS_REPEAT] != expected)
+      report_error($sformatf("STATUS illegal-repeat bit is %b %s, expected %b", value[STATUS_REPEAT], where, expected));
+  endtask
+
+  // B at offset 0 follows A by the distance, and E, when forward is set, lies
+  // that many cycles before B. A sample other than B that would repeat within
+  // 7 cycles is made a restart, so that B alone decides the bit. The plain
+  // sample at offset later reads B's write-back.
+  task automatic restart_case(int well, int distance, bit restart_first, int forward, int later);
+    int offsets [$];
+    bit restarts [$];
+    int last;
+    int earlier;
+    int forwarded;
+    int position;
+    bit expected = 0;
+    string unit = "cycles";
+    string text;
+
+    if (forward > distance) begin
+      offsets.push_back(-forward);
+      restarts.push_back(1'b0);
+    end
+    offsets.push_back(-distance);
+    restarts.push_back(restart_first);
+    if (forward > 0 && forward < distance) begin
+      offsets.push_back(-forward);
+      restarts.push_back(1'b0);
+    end
+    offsets.push_back(0);
+    restarts.push_back(!restart_first);
+    last = offsets.size() - 1;
+
+    for (int second = 1; second <= last; second++)
+      for (int first = 0; first < second; first++)
+        if (!restarts[second] && offsets[second] - offsets[first] < LOOP_STAGES) begin
+          if (second == last)
+            expected = 1'b1;
+          else
+            restarts[second] = 1'b1;
+        end
+
+    foreach (offsets[index])
+      if (offsets[index] == -distance)
+        earlier = index;
+      else if (offsets[index] == -forward)
+        forwarded = index;
+    if (distance == 1)
+      unit = "cycle";
+    text = $sformatf("%s %0d %s after %s", sample_text(restarts[last]), distance, unit, sample_text(restarts[earlier]));
+    if (forward > 0)
+      text = $sformatf("%s and %0d after %s", text, forward, sample_text(restarts[forwarded]));
+
+    // fillers around and between the well's samples
+    @(posedge clk_core);
+    for (int slot = offsets[0] - 3; slot <= later + 2; slot++) begin
+      position = -1;
+      foreach (offsets[index])
+        if (offsets[index] == slot)
+          position = index;
+      if (position >= 0)
+        core_queue.push_back(make_sample(well, restarts[position]));
+      else if (slot == later)
+        core_queue.push_back(make_sample(well, 1'b0));
+      else
+        core_queue.push_back(filler_sample());
+    end
+    run_queue();
+    check_repeat_bit({"after ", text}, expected);
+
+    commit_quiet(core_config);
+    check_repeat_bit({"after the commit that follows ", text}, 1'b0);
+  endtask
+
+  // A repeat at 3 cycles is cut by a core reset, and a restart and a plain
+  // sample of the well follow while the core is not configured.
+  task automatic restart_across_reset(int well);
+    int start;
+
+    @(posedge clk_core);
+    start = core_cycle + 1;
+    core_reset_first = start + 9;
+    core_reset_last = start + 13;
+    for (int slot = 0; slot < 24; slot++)
+      case (slot)
+        3, 6: core_queue.push_back(make_sample(well, 1'b0));
+        17: core_queue.push_back(make_sample(well, 1'b1));
+        19: core_queue.push_back(make_sample(well, 1'b0));
+        default: core_queue.push_back(filler_sample());
+      endcase
+    run_queue();
+    check_repeat_bit("after a core reset that cut a repeat at 3 cycles", 1'b0);
+
+    // the well again after the commit
+    commit_quiet(core_config);
+    restart_case(well, 3, 1'b0, 0, LATENCY);
+    restart_case(well, 4, 1'b1, 0, LATENCY + 1);
+  endtask
+
+  // test_mode rises before the reset and falls after the release, so that
+  // only the bypass of the synchronizer can reset the core. clk_ring is held
+  // high meanwhile, because the open clock gates would load the ring's
+  // configuration words at its edges.
+  task automatic test_mode_core_reset();
+    bit [15:0] value;
+    int start;
+
+    core_quiesce();
+    @(posedge clk_ring);
+    ring_stretch_request = 300.0;
+    @(posedge clk_ring);
+    @(posedge clk_core);
+    start = core_cycle + 1;
+    test_mode_first = start;
+    test_mode_last = start + 10;
+    core_reset_first = start + 2;
+    core_reset_last = start + 6;
+    while (core_cycle < test_mode_last + 2)
+      @(posedge clk_core);
+
+    // samples are dropped until the next commit
+    for (int slot = 0; slot < 16; slot++)
+      core_queue.push_back(make_sample(filler_wells[slot], slot % 2 == 0));
+    run_queue();
+    core_quiesce();
+    ring_cycles(4);
+    ring_read(REG_STATUS, value);
+    if (value[STATUS_CONFIGURED])
+      report_error("STATUS reads configured after a core reset with test_mode high");
+    ring_read(REG_COMMIT, value);
+    if (value != 16'h0002)
+      report_error($sformatf("COMMIT reads %04h after a core reset with test_mode high, expected done", value));
+    commit_quiet(core_config);
+  endtask
+
+  // The open clock gates load every configuration word while test_mode is
+  // high, in the ring and in the core's copy, so the whole configuration is
+  // written and committed again afterwards.
+  task automatic test_mode_ring_reset();
+    bit [15:0] value;
+    int start;
+
+    core_quiesce();
+    @(posedge clk_core);
+    test_mode_first = core_cycle + 1;
+    test_mode_last = core_cycle + 1_000_000;
+    @(posedge clk_ring);
+    start = ring_cycle + 1;
+    ring_reset_first = start + 2;
+    ring_reset_last = start + 6;
+    while (ring_cycle < ring_reset_last + 4)
+      @(posedge clk_ring);
+    @(posedge clk_core);
+    test_mode_last = core_cycle + 1;
+    core_wait(4);
+
+    ring_cycles(4);
+    ring_read(REG_COMMIT, value);
+    if (value != 16'h0000)
+      report_error($sformatf("COMMIT reads %04h after a ring reset with test_mode high, expected 0000", value));
+    ring_read(REG_STATUS, value);
+    if (!value[STATUS_CONFIGURED])
+      report_error("STATUS does not read configured after a ring reset with test_mode high");
+
+    // configuration again, and the stream on it
+    write_config(core_config, 1'b0);
+    commit_and_follow(core_config);
+    background(600, 48, 10, 2, 20);
+    core_wait(300);
+    core_quiesce();
+  endtask
+
+  // A core reset within a ring reset, and STATUS read by the first frame that
+  // the ring accepts after its release
+  task automatic status_after_ring_reset();
+    ring_frame frame;
+    bit [15:0] value;
+    int start;
+
+    core_quiesce();
+    @(posedge clk_ring);
+    start = ring_cycle + 1;
+    ring_reset_first = start + 1;
+    ring_reset_last = start + 4;
+    @(posedge clk_core);
+    core_reset_first = core_cycle + 8;
+    core_reset_last = core_cycle + 12;
+    frame = new_frame(8'h00, CMD_READ, REG_STATUS, 16'(rng.next()), 1);
+    ring_send_at(frame, ring_reset_last + 4);
+    ring_wait(frame);
+    value = frame.read_data();
+    if (value[STATUS_CONFIGURED])
+      report_error("STATUS reads configured in the first frame after a ring reset, with the core reset meanwhile");
+  endtask
+
+  task automatic run_restart();
+    eme_config_t config_value = default_config(5);
+    int index = 0;
+    int forward;
+
+    // The repeat run comes first, because the sign-off takes at most twelve runs.
+    run_repeat();
+
+    // fillers, one in six disabled
+    filler_wells.delete();
+    for (int well = 600; well < 648; well++) begin
+      filler_wells.push_back(well);
+      if (well % 6 == 0)
+        config_value.enable[well] = 1'b0;
+    end
+    commit_quiet(config_value);
+    restart_wells(600, 48);
+    restart_wells(700, 48);
+
+    // distances 1 to 10, restart second or first, with or without a sample forwarded to B
+    for (int distance = 1; distance <= 10; distance++)
+      for (int side = 0; side < 2; side++)
+        for (int with_forward = 0; with_forward < 2; with_forward++) begin
+          forward = 0;
+          if (with_forward == 1) begin
+            forward = LOOP_STAGES + (distance + side) % 3;
+            if (forward == distance)
+              forward = LOOP_STAGES + (forward - LOOP_STAGES + 1) % 3;
+          end
+          restart_case(700 + index, distance, side == 1, forward, LATENCY + index % 3);
+          index++;
+        end
+    restart_across_reset(700 + index);
+
+    test_mode_core_reset();
+    test_mode_ring_reset();
+    status_after_ring_reset();
+  endtask
+
   // main
 
   task automatic init_state();
@@ -2636,6 +2915,8 @@
     core_cycle = 0;
     core_reset_first = 4;
     core_reset_last = 11;
+    test_mode_first = 0;
+    test_mode_last = -1;
     core_reset_seen = 0;
     last_valid_cycle = 0;
     hold_result = '0;
@@ -2782,6 +3063,7 @@
       "weight": run_weight();
       "random": run_random();
       "records": run_records();
+      "restart": run_restart();
       default: report_error($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tests/model/eme_model_check.sv
+++ b/tests/model/eme_model_check.sv
@@ -573,8 +573,9 @@
     single(212, 158, restart, expected, result, wide, stored);
     compare(name, expected, result, next, resp, winner, wide);
 
+    // a restart sets no illegal-repeat bit at any distance
     model.get_status(certain, possible);
-    if (certain[1] != (distance < 8) || possible[1] != (distance < 8))
+    if (certain[1] != (distance < 8 && !restart) || possible[1] != (distance < 8 && !restart))
       fail($sformatf("%s: illegal-repeat bit %0d", name, certain[1]));
   endfunction
 
