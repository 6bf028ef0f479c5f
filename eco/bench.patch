diff --git a/tb/eme_model_pkg.sv b/tb/eme_model_pkg.sv
index 56c103a..7995f7a 100644
--- a/tb/eme_model_pkg.sv
+++ b/tb/eme_model_pkg.sv
@@ -353,6 +353,7 @@ package eme_model_pkg;
 
     localparam int LATENCY = 11;
     localparam int WRITE_BACK = 11;
+    localparam bit [2:0] NO_CALL = 3'd7;
     localparam int STATUS_REPEAT = 1;
     localparam int STATUS_CLAMP = 2;
     localparam int NEVER = -2147483647;
@@ -385,6 +386,7 @@ package eme_model_pkg;
 
     // counts since construction, and the last accepted sample
     int accepted;
+    int dropped;
     int repeats;
     int clamps;
     int forwards;
@@ -398,6 +400,7 @@ package eme_model_pkg;
       last_cycle = 0;
       called = 0;
       accepted = 0;
+      dropped = 0;
       repeats = 0;
       clamps = 0;
       forwards = 0;
@@ -499,8 +502,12 @@ package eme_model_pkg;
       called = 1;
       expected = 0;
       result = '0;
-      if (!valid || !configured)
+      if (!valid)
         return;
+      if (!configured) begin
+        dropped++;
+        return;
+      end
 
       well &= WELLS - 1;
       x0 &= (1 << SAMPLE_W) - 1;
@@ -565,14 +572,12 @@ package eme_model_pkg;
         raise_status(STATUS_CLAMP, cycle);
       end
 
-      // result, only for enabled wells
-      if (!enables[well])
-        return;
+      // result, with no call for a disabled well
       expected = 1;
       result.cycle = cycle + LATENCY;
       result.known = entry.known;
       result.well = WELL_W'(well);
-      result.winner = 3'(winner);
+      result.winner = enables[well] ? 3'(winner) : NO_CALL;
       for (int s = 0; s < STATES; s++)
         result.resp[s*RESP_W +: RESP_W] = RESP_W'(resp[s]);
       results.push_back(result);
diff --git a/tb/granite_eme_tb.sv b/tb/granite_eme_tb.sv
index 117a340..958fcc5 100644
--- a/tb/granite_eme_tb.sv
+++ b/tb/granite_eme_tb.sv
@@ -32,6 +32,17 @@ module granite_eme_tb;
   localparam int CLASS_NONE = 0;
   localparam int CLASS_OLD = 1;
   localparam int CLASS_NEW = 2;
+  localparam int CLASS_NEITHER = 3;
+
+  // what a sample gives at the pins under one configuration
+  localparam int VIEW_DROPPED = 0;
+  localparam int VIEW_NO_CALL = 1;
+  localparam int VIEW_CALL = 2;
+
+  localparam logic [2:0] NO_CALL = 3'd7;
+
+  // a ring edge this close to a core edge may reach either side of it
+  localparam real EDGE_RACE_NS = 0.01;
 
   localparam int STATUS_FULL = 0;
   localparam int STATUS_CONFIGURED_ONLY = 1;
@@ -196,6 +207,18 @@ module granite_eme_tb;
   int pin_results;
   int state_wins [STATES];
 
+  // no calls, dropped samples and commit edges
+  int no_call_checked;
+  int dropped_power_up_checked;
+  int dropped_unconfigured_checked;
+  int dropped_in_flight_checked;
+  int enable_flip_checked;
+  int switch_edge_checked;
+  int first_sample_checked;
+  bit configured_once;
+  real core_edge_time [HISTORY];
+  real ring_edge_time [HISTORY];
+
   // switch point of a commit under traffic
   bit switch_active;
   bit switch_done;
@@ -206,9 +229,12 @@ module granite_eme_tb;
   eme_config_t switch_old;
   eme_config_t switch_new;
   bit switch_seen;
+  bit switch_observed;
   int switch_cycle;
   int switch_last_old;
   int switch_unclassified;
+  int switch_offset_min [2];
+  int switch_offset_max [2];
 
   // ring side
   int ring_cycle;
@@ -540,21 +566,63 @@ module granite_eme_tb;
     end
   end
 
+  // edge n ends cycle n
+  always @(posedge clk_core)
+    if (clocks_enabled)
+      core_edge_time[core_cycle % HISTORY] = $realtime;
+
+  always @(posedge clk_ring)
+    if (clocks_enabled)
+      ring_edge_time[ring_cycle % HISTORY] = $realtime;
+
   // scoreboard
 
   function automatic void apply_model_config(eme_config_t config_value);
     model.apply_config(config_value.enable, int'(config_value.k), config_value.init);
     model.set_configured(1'b1);
+    configured_once = 1'b1;
   endfunction
 
-  function automatic int classify(int cycle, core_action_t action, core_result_t observed);
-    bit old_presence = switch_old_configured && switch_old.enable[action.well];
-    bit new_presence = switch_new.enable[action.well];
+  function automatic int view_under(bit configured, eme_config_t config_value, logic [WELL_W-1:0] well);
+    if (!configured)
+      return VIEW_DROPPED;
+    return config_value.enable[well] ? VIEW_CALL : VIEW_NO_CALL;
+  endfunction
 
-    if (old_presence != new_presence)
-      return observed.valid == new_presence ? CLASS_NEW : CLASS_OLD;
-    if (new_presence && action.restart && action.hint_old != NO_HINT && action.hint_new != NO_HINT &&
-        action.hint_old != action.hint_new && observed.valid) begin
+  function automatic int view_seen(core_result_t observed);
+    if (!observed.valid)
+      return VIEW_DROPPED;
+    return observed.state == NO_CALL ? VIEW_NO_CALL : VIEW_CALL;
+  endfunction
+
+  function automatic string view_text(int view);
+    case (view)
+      VIEW_DROPPED: return "no result";
+      VIEW_NO_CALL: return "state 7 (no call)";
+      default: return "a winning state";
+    endcase
+  endfunction
+
+  // A sample whose well gives another kind of result under each configuration
+  // is classified by the kind it gave, and any other kind is an error.
+  function automatic int classify(int cycle, core_action_t action, core_result_t observed);
+    int old_view = view_under(switch_old_configured, switch_old, action.well);
+    int new_view = view_under(1'b1, switch_new, action.well);
+    int seen = view_seen(observed);
+
+    if (old_view != new_view) begin
+      if (seen == new_view || seen == old_view) begin
+        if (switch_old_configured)
+          enable_flip_checked++;
+        return seen == new_view ? CLASS_NEW : CLASS_OLD;
+      end
+      report_error($sformatf("sample of cycle %0d (well %0d) gave %s in cycle %0d, expected %s under the old configuration or %s under the new one",
+                             cycle, action.well, view_text(seen), cycle + LATENCY, view_text(old_view),
+                             view_text(new_view)));
+      return CLASS_NEITHER;
+    end
+    if (new_view == VIEW_CALL && action.restart && action.hint_old != NO_HINT && action.hint_new != NO_HINT &&
+        action.hint_old != action.hint_new && seen == VIEW_CALL) begin
       if (observed.state == action.hint_new)
         return CLASS_NEW;
       if (observed.state == action.hint_old)
@@ -597,11 +665,13 @@ module granite_eme_tb;
                                switch_unclassified, switch_last_old, cycle));
       apply_model_config(switch_new);
       switch_seen = 1;
+      switch_observed = 1;
       switch_cycle = cycle;
     end else if (verdict == CLASS_OLD) begin
       if (switch_seen)
-        report_error($sformatf("sample of cycle %0d (well %0d) ran on the old configuration after cycle %0d ran on the new one",
-                               cycle, action.well, switch_cycle));
+        report_error($sformatf("sample of cycle %0d (well %0d) gave %s in cycle %0d as under the old configuration, after cycle %0d ran on the new one, which gives %s",
+                               cycle, action.well, view_text(view_seen(observed)), cycle + LATENCY, switch_cycle,
+                               view_text(view_under(1'b1, switch_new, action.well))));
       else begin
         switch_last_old = cycle;
         switch_unclassified = 0;
@@ -611,6 +681,22 @@ module granite_eme_tb;
     end
   endfunction
 
+  // A valid sample that gave no result was dropped at P1 while the slice was
+  // not configured (before the first commit or after a core reset), captured
+  // while the core was in reset, or accepted and then cut by a core reset.
+  function automatic void count_dropped(int cycle, bit complete, bit configured);
+    bit captured = core_normal(cycle) && core_normal(cycle + 1);
+
+    if (complete && configured)
+      return;
+    if (captured && configured)
+      dropped_in_flight_checked++;
+    else if (configured_once)
+      dropped_unconfigured_checked++;
+    else
+      dropped_power_up_checked++;
+  endfunction
+
   function automatic void feed_model(int cycle);
     core_action_t action = in_history[cycle % HISTORY];
     core_result_t observed = out_history[(cycle + LATENCY) % HISTORY];
@@ -618,7 +704,9 @@ module granite_eme_tb;
     model_result_t queued;
     bit complete = 1'b1;
     bit expected;
+    bit configured_before;
     int accepted_before;
+    int dropped_before;
     int distance;
     int found;
 
@@ -635,9 +723,13 @@ module granite_eme_tb;
     if (switch_active)
       follow_switch(cycle, action, complete, observed);
 
+    configured_before = model.configured;
     accepted_before = model.accepted;
+    dropped_before = model.dropped;
     model.sample(cycle, action.valid && complete, int'(action.well), int'(action.x0), int'(action.x1),
                  action.restart, expected, result);
+    if (action.valid && !observed.valid)
+      count_dropped(cycle, complete, configured_before);
     if (expected)
       void'(model.pop_result(cycle + LATENCY, queued));
 
@@ -653,13 +745,14 @@ module granite_eme_tb;
       found = result_latency(cycle, result.well);
       if (found > 0)
         note_result(cycle, int'(action.well), found);
-      report_error($sformatf("no result in cycle %0d for the sample of cycle %0d, well %0d%s", cycle + LATENCY,
-                             cycle, action.well,
+      report_error($sformatf("no result in cycle %0d for the sample of cycle %0d, well %0d%s%s", cycle + LATENCY,
+                             cycle, action.well, result.winner == NO_CALL ? ", disabled (expected state 7, no call)" : "",
                              found > 0 ? $sformatf(" (a result of that well came %0d cycles after it)", found) : ""));
     end else if (!expected && observed.valid) begin
       report_error($sformatf("unexpected result in cycle %0d (well %0d, %s); the sample of cycle %0d was %s",
                              cycle + LATENCY, observed.well, result_text(observed.state, observed.resp), cycle,
                              !action.valid ? "idle" : !complete ? "cut by a core reset" :
+                             model.dropped != dropped_before ? $sformatf("well %0d, dropped as the slice was not configured", action.well) :
                              $sformatf("well %0d, not expected to give a result", action.well)));
     end else if (expected) begin
       results_seen++;
@@ -688,6 +781,8 @@ module granite_eme_tb;
                                result_text(result.winner, result.resp)));
       end else begin
         results_checked++;
+        if (result.winner == NO_CALL)
+          no_call_checked++;
         if (!action.restart && distance >= 1 && distance <= 12) begin
           distance_checked[distance]++;
           if (distance == LOOP_STAGES)
@@ -764,6 +859,7 @@ module granite_eme_tb;
     switch_start = start;
     switch_close = 32'h7FFF_FFFF;
     switch_seen = 0;
+    switch_observed = 0;
     switch_done = 0;
     switch_cycle = 0;
     switch_last_old = start - 1;
@@ -771,6 +867,71 @@ module granite_eme_tb;
     switch_active = 1;
   endtask
 
+  // Core edge c, at which the core copies a committed configuration, is the
+  // third core edge after the ring edge that takes the COMMIT write, one edge
+  // after the write's closing idle. The two bounds differ only when a core
+  // edge falls on that ring edge.
+  function automatic void copy_edge(int idle_edge, output int earliest, output int latest);
+    real request_time = ring_edge_time[(idle_edge + 1) % HISTORY];
+    int early_count = 0;
+    int late_count = 0;
+
+    earliest = -1;
+    latest = -1;
+    for (int edge_cycle = core_cycle - HISTORY + 1; edge_cycle <= core_cycle; edge_cycle++) begin
+      if (edge_cycle < 1)
+        continue;
+      if (core_edge_time[edge_cycle % HISTORY] > request_time - EDGE_RACE_NS) begin
+        early_count++;
+        if (early_count == 3)
+          earliest = edge_cycle;
+      end
+      if (core_edge_time[edge_cycle % HISTORY] > request_time + EDGE_RACE_NS) begin
+        late_count++;
+        if (late_count == 3)
+          latest = edge_cycle;
+      end
+    end
+  endfunction
+
+  // The sample of cycle c is the first whose P1 edge follows the copy. From
+  // the unconfigured state the configured bit is set two edges after the
+  // copy, so there the first accepted sample is that of cycle c + 2. Call
+  // after switch_end, for a commit that no reset reached.
+  function automatic void check_switch_edge(int idle_edge, string where);
+    int earliest;
+    int latest;
+    int slack = switch_old_configured ? 0 : 2;
+    int kind = switch_old_configured ? 0 : 1;
+
+    if (idle_edge < 0) begin
+      report_error($sformatf("%s: no COMMIT write was seen to take effect", where));
+      return;
+    end
+    copy_edge(idle_edge, earliest, latest);
+    if (earliest < 0 || latest < 0)
+      report_error($sformatf("%s: the copy edge lies outside the bench's history", where));
+    else if (!switch_observed)
+      report_error($sformatf("%s: no sample showed the new configuration (copy at core edge %0d)", where, latest));
+    else if (switch_cycle < earliest + slack)
+      report_error($sformatf("%s: the sample of cycle %0d %s, but the first to do so should be that of cycle %0d (copy at core edge %0d)",
+                             where, switch_cycle, switch_old_configured ? "ran on the new configuration" : "gave a result",
+                             earliest + slack, earliest));
+    else if (switch_last_old >= latest + slack)
+      report_error($sformatf("%s: the sample of cycle %0d %s, but every sample from cycle %0d on should %s (copy at core edge %0d)",
+                             where, switch_last_old, switch_old_configured ? "ran on the old configuration" : "was dropped",
+                             latest + slack, switch_old_configured ? "run on the new one" : "give a result", latest));
+    else begin
+      switch_edge_checked++;
+      if (!switch_old_configured)
+        first_sample_checked++;
+      if (switch_cycle - latest < switch_offset_min[kind])
+        switch_offset_min[kind] = switch_cycle - latest;
+      if (switch_cycle - latest > switch_offset_max[kind])
+        switch_offset_max[kind] = switch_cycle - latest;
+    end
+  endfunction
+
   // samples from the close on run on the final configuration
   task automatic switch_end(int close);
     switch_close = close;
@@ -1319,6 +1480,18 @@ module granite_eme_tb;
     first_commits(config_value);
   endtask
 
+  // The same with samples of a range of wells from the end of the power-up
+  // reset. The first commit is then followed through the results.
+  task automatic start_run_busy(eme_config_t config_value, int first, int count);
+    power_up();
+    background(first, count, 10, 0, 20);
+    write_config(config_value, 1'b0);
+    core_config = config_value;
+    commit_after_reset("first commit after power-up");
+    commit_and_follow(config_value);
+    core_quiesce();
+  endtask
+
   // restart every well of a range once, at one sample a cycle
   task automatic restart_wells(int first, int count);
     for (int well = first; well < first + count; well++)
@@ -1369,6 +1542,9 @@ module granite_eme_tb;
     bit [2:0] certain;
     bit [2:0] possible;
 
+    // one well in eight disabled, so that no calls mix with the calls at full rate
+    for (int well = 5; well < WELLS; well += 8)
+      config_value.enable[well] = 1'b0;
     start_run(config_value);
 
     // permuted rotation, the same order every round
@@ -1526,6 +1702,7 @@ module granite_eme_tb;
     real last_busy_time;
     eme_config_t old_config = core_config;
     int start;
+    int idle_edge;
 
     write_config(new_config, 1'b1);
     @(posedge clk_core);
@@ -1539,11 +1716,13 @@ module granite_eme_tb;
     switch_begin(SWITCH_MUST, 1'b1, old_config, new_config, start);
     ring_write(REG_COMMIT, 16'h0001);
     commit_poll(value, last_busy_time);
+    idle_edge = commit_idle;
     if (!value[COMMIT_DONE])
       report_error($sformatf("commit under traffic ended with COMMIT %04h", value));
     @(posedge clk_core);
     window_closing = 1;
     switch_end(core_cycle);
+    check_switch_edge(idle_edge, "commit under traffic");
     core_config = new_config;
     count_straddles(new_config);
     $display("NOTE commit under traffic: first sample on the new configuration at cycle %0d, window from %0d",
@@ -2006,6 +2185,24 @@ module granite_eme_tb;
     core_quiesce();
   endtask
 
+  // Commit of the configuration in force, with the core unconfigured and
+  // samples running. Each sample is dropped until the copy and gives a
+  // result after it.
+  task automatic commit_after_reset(string where);
+    bit [15:0] value;
+    real last_busy_time;
+    int idle_edge;
+
+    switch_begin(SWITCH_MUST, 1'b0, '0, core_config, core_cycle + 1);
+    ring_write(REG_COMMIT, 16'h0001);
+    commit_poll(value, last_busy_time);
+    idle_edge = commit_idle;
+    if (value != 16'h0002)
+      report_error($sformatf("%s ended with COMMIT %04h", where, value));
+    switch_end(core_cycle);
+    check_switch_edge(idle_edge, where);
+  endtask
+
   // DR-6: core reset across the commit handshake
   int first_cycle_accepts;
   int trials_configured;
@@ -2045,6 +2242,8 @@ module granite_eme_tb;
     status_mode = STATUS_UNCHECKED;
     ring_read(REG_STATUS, status);
     switch_end(core_cycle);
+    if (switch_observed)
+      first_sample_checked++;
 
     if (switch_seen != status[STATUS_CONFIGURED])
       report_error($sformatf("core reset %0d core cycles from the commit: results %s after it, STATUS configured %b",
@@ -2072,20 +2271,15 @@ module granite_eme_tb;
     end
 
     // results resume exactly when a clean commit reports done
-    if (!status[STATUS_CONFIGURED]) begin
-      switch_begin(SWITCH_MUST, 1'b0, '0, core_config, core_cycle + 1);
-      ring_write(REG_COMMIT, 16'h0001);
-      commit_poll(value, last_busy_time);
-      if (!value[COMMIT_DONE])
-        report_error($sformatf("commit after a core reset ended with COMMIT %04h", value));
-      switch_end(core_cycle);
-    end
+    if (!status[STATUS_CONFIGURED])
+      commit_after_reset($sformatf("commit after a core reset %0d core cycles from a commit", offset));
   endtask
 
   task automatic run_core_reset();
     eme_config_t config_value = default_config(4);
 
-    start_run(config_value);
+    config_value.enable[31:16] = '0;
+    start_run_busy(config_value, 0, 64);
     restart_wells(0, 64);
     background(0, 64, 0, 1, 20);
     core_wait(100);
@@ -2095,16 +2289,7 @@ module granite_eme_tb;
     core_reset_first = core_cycle + 3;
     core_reset_last = core_cycle + 8;
     core_wait(60);
-    begin
-      bit [15:0] value;
-      real last_busy_time;
-      switch_begin(SWITCH_MUST, 1'b0, '0, core_config, core_cycle + 1);
-      ring_write(REG_COMMIT, 16'h0001);
-      commit_poll(value, last_busy_time);
-      if (value != 16'h0002)
-        report_error($sformatf("commit after a core reset ended with COMMIT %04h", value));
-      switch_end(core_cycle);
-    end
+    commit_after_reset("commit after a core reset alone");
 
     first_cycle_accepts = 0;
     trials_configured = 0;
@@ -2257,7 +2442,8 @@ module granite_eme_tb;
     int first;
     int choice;
 
-    start_run(random_config());
+    first = rng.range(0, WELLS - 64);
+    start_run_busy(random_config(), first, 64);
     for (int segment = 0; segment < 12; segment++) begin
       count = rng.chance(40) ? rng.range(8, 12) : rng.range(13, 300);
       first = rng.range(0, WELLS - count);
@@ -2480,6 +2666,19 @@ module granite_eme_tb;
     pin_results = 0;
     foreach (state_wins[index])
       state_wins[index] = 0;
+    no_call_checked = 0;
+    dropped_power_up_checked = 0;
+    dropped_unconfigured_checked = 0;
+    dropped_in_flight_checked = 0;
+    enable_flip_checked = 0;
+    switch_edge_checked = 0;
+    first_sample_checked = 0;
+    configured_once = 0;
+    switch_observed = 0;
+    foreach (switch_offset_min[index]) begin
+      switch_offset_min[index] = 1_000_000;
+      switch_offset_max[index] = -1_000_000;
+    end
     switch_active = 0;
     switch_done = 0;
     switch_seen = 0;
@@ -2523,6 +2722,8 @@ module granite_eme_tb;
       core_rst_history[index] = 1'b0;
       ring_rst_history[index] = 1'b0;
       ring_expect[index] = '0;
+      core_edge_time[index] = 0.0;
+      ring_edge_time[index] = 0.0;
     end
     for (int well = 0; well < WELLS; well++) begin
       well_last_cycle[well] = -1_000_000;
@@ -2587,10 +2788,33 @@ module granite_eme_tb;
     finish_run();
   end
 
+  function automatic void report_figure(string name, int value, bit required);
+    $display("FIGURE %s %0d", name, value);
+    if (required && value == 0)
+      report_error($sformatf("test %s made no check of the kind %s", test_name, name));
+  endfunction
+
+  function automatic bit test_is(string first, string second = "", string third = "", string fourth = "");
+    return test_name == first || test_name == second || test_name == third || test_name == fourth;
+  endfunction
+
   task automatic finish_run();
     core_quiesce();
     if (switch_active)
       report_error("a commit under traffic was never closed");
+    report_figure("no_call_checked", no_call_checked, !test_is("repeat", "extreme", "ring", "weight") &&
+                  test_name != "records");
+    report_figure("dropped_power_up_checked", dropped_power_up_checked, test_is("core_reset", "random"));
+    report_figure("dropped_unconfigured_checked", dropped_unconfigured_checked, test_is("core_reset"));
+    report_figure("dropped_in_flight_checked", dropped_in_flight_checked, test_is("core_reset"));
+    report_figure("enable_flip_checked", enable_flip_checked, test_is("enables", "commit", "ring_reset"));
+    report_figure("switch_edge_checked", switch_edge_checked, test_is("enables", "commit", "core_reset", "random"));
+    report_figure("first_sample_checked", first_sample_checked, test_is("core_reset", "random"));
+    foreach (switch_offset_min[kind])
+      if (switch_offset_min[kind] <= switch_offset_max[kind])
+        $display("NOTE first sample %s %0d to %0d cycles after the copy edge",
+                 kind == 0 ? "on the new configuration" : "accepted after the unconfigured state", switch_offset_min[kind],
+                 switch_offset_max[kind]);
     $display("NOTE results %0d seen, %0d checked, %0d on undefined records, %0d missing; checked repeats by distance 8/9/10: %0d/%0d/%0d",
              results_seen, results_checked, results_unknown, results_missing, distance_checked[8],
              distance_checked[9], distance_checked[10]);
diff --git a/tests/model/eme_model_check.sv b/tests/model/eme_model_check.sv
index 58642b6..b2c2b3b 100644
--- a/tests/model/eme_model_check.sv
+++ b/tests/model/eme_model_check.sv
@@ -610,7 +610,7 @@ module eme_model_check;
     single(212, 158, 1'b0, expected, result, wide, stored);
     compare("matches at 8 and 10", expected, result, next, resp, winner, wide);
 
-    // a disabled well updates its record and sends no result
+    // a disabled well updates its record and sends a no-call result
     start_run(6, 64'h4A7A_4D02);
     single(205, 155, 1'b1, expected, result, prior, prior_stored);
     idle_until(20);
@@ -619,11 +619,7 @@ module eme_model_check;
       prior[s] = decode_record(prior_stored[s]);
     predict(prior, 212, 158, 6, next, resp, winner);
     single(212, 158, 1'b0, expected, result, wide, stored);
-    if (expected)
-      fail("disabled well: result sent");
-    for (int s = 0; s < STATES; s++)
-      if (wide[s] != next[s])
-        fail($sformatf("disabled well: state %0d record not updated", s));
+    compare("disabled well", expected, result, next, resp, 7, wide);
 
     // a sample while not configured leaves no trace
     start_run(6, 64'h4A7A_4D03);
@@ -660,7 +656,7 @@ module eme_model_check;
       fail("undefined record: result marked known");
 
     $display("");
-    $display("hazards: distances 1 to 14 with and without restart, two matches, disabled well,");
+    $display("hazards: distances 1 to 14 with and without restart, two matches, disabled well (state 7),");
     $display("not configured, core reset in flight, undefined record: %0d failures",
              failures - checked);
   endfunction
