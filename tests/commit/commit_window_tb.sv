// COMMIT busy window of the ring unit over a sweep of clk_core phases

// The phase runs from a rising clk_core edge to the clk_ring edge that takes the write, and
// one low phase of clk_ring is stretched before each commit to set it. Both clocks are laid
// on a femtosecond grid from absolute times, so no error accumulates over the sweep.

module commit_window_tb;

  timeunit 1fs;
  timeprecision 1fs;

  localparam int READS_MAX = 12;
  localparam int FIRST_READ = 5;
  localparam int READ_SPACING = 7;
  localparam longint FS_PER_NS = 1_000_000;
  localparam real LOCKED_BENCH_PHASE_NS = 2.3;

  // ports of the ring unit
  logic clk_ring = 1'b0;
  logic clk_core = 1'b0;
  logic rst_ring_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic configured;

  eme_ring dut (
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .rst_ring_pin_n(rst_ring_n),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .test_mode(1'b0),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .illegal_event(1'b0),
    .clamp_event(1'b0),
    .test_acknowledge(1'b0),
    .test_start(1'b0),
    .test_running(1'b0),
    .test_status_clear(1'b0),
    .test_completed(1'b0),
    .test_fail_bits('0),
    .test_first_macro(4'd0),
    .test_first_address('0),
    .test_first_element(3'd0),
    .test_first_background(1'b0),
    .test_request_core(),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .enable_copy(),
    .step_copy(),
    .initial_copy(),
    .configured(configured)
  );

  // run parameters
  real period_ns;
  real ring_ns = 50.0;
  longint core_fs;
  longint ring_fs;
  longint core_t0;
  int phases = 64;
  int bound_min;
  int bound_max;
  bit clocks_on = 1'b0;
  int failures = 0;
  int passes = 0;

  // ring cycles: the bench counts falling clk_ring edges, and drives and samples there
  int ring_cycle = 0;
  bit out_valid_at [int];
  logic [7:0] out_data_at [int];
  bit busy_at [int];
  longint rise_time [int];

  function automatic longint fs_of(real ns);
    return longint'(ns * real'(FS_PER_NS));
  endfunction

  function automatic string ns_text(longint fs);
    return $sformatf("%0.3f", real'(fs) / real'(FS_PER_NS));
  endfunction

  function automatic longint floor_div(longint a, longint b);
    longint q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0)))
      q = q - 1;
    return q;
  endfunction

  function automatic longint modulo(longint a, longint b);
    return a - floor_div(a, b) * b;
  endfunction

  // clk_core rises at core_t0 + j * core_fs
  initial begin
    wait (clocks_on);
    for (longint j = 0; ; j++) begin
      #(core_t0 + j * core_fs - $time);
      clk_core = 1'b1;
      #(core_fs / 2);
      clk_core = 1'b0;
    end
  end

  // the core reset ends a quarter period after a core edge, away from both clocks' edges
  initial begin
    wait (clocks_on);
    #(core_t0 + 20 * core_fs + core_fs / 4 - $time);
    rst_core_n = 1'b1;
  end

  // One ring cycle from its falling edge: sample the outputs (set by the rising edge before),
  // drive the inputs, then the rising edge after the low phase (stretched by stretch_fs).
  task automatic ring_step(bit valid, logic [7:0] data, longint stretch_fs = 0);
    clk_ring = 1'b0;
    ring_cycle++;
    out_valid_at[ring_cycle] = ring_out_valid;
    out_data_at[ring_cycle] = ring_out_data;
    busy_at[ring_cycle] = dut.busy;
    ring_in_valid = valid;
    ring_in_data = valid ? data : 8'h00;
    #(ring_fs / 2 + stretch_fs);
    clk_ring = 1'b1;
    rise_time[ring_cycle] = $time;
    #(ring_fs - ring_fs / 2);
  endtask

  task automatic send_frame(logic [7:0] bytes [6]);
    foreach (bytes[i])
      ring_step(1'b1, bytes[i]);
  endtask

  // what a frame must look like when it leaves: sent from cycle first, out two cycles later
  typedef struct {
    int first;
    logic [7:0] expect_bytes [6];
    logic [7:0] care [6];
    string what;
  } frame_check_t;

  frame_check_t checks [$];

  function automatic string check_frames();
    string problem = "";
    foreach (checks[n]) begin
      for (int i = 0; i < 6; i++) begin
        int cycle = checks[n].first + i + 2;
        if (!out_valid_at.exists(cycle) || out_valid_at[cycle] !== 1'b1 ||
            ((out_data_at[cycle] ^ checks[n].expect_bytes[i]) & checks[n].care[i]) !== 8'h00) begin
          if (problem == "")
            problem = $sformatf("%s: byte %0d left the slice as %s %02h, expected %02h mask %02h",
                                checks[n].what, i,
                                out_valid_at.exists(cycle) && out_valid_at[cycle] === 1'b1 ? "valid" : "invalid",
                                out_data_at.exists(cycle) ? out_data_at[cycle] : 8'hxx,
                                checks[n].expect_bytes[i], checks[n].care[i]);
        end
      end
    end
    checks.delete();
    return problem;
  endfunction

  // Edge model of the handshake (specification, section Commit, Busy window) on this run's
  // edges, from the time of the ring edge that takes the write. Each capture is the first
  // edge of the capturing clock strictly after the edge that changed the signal.
  function automatic longint core_edge_after(longint t);
    return core_t0 + (floor_div(t - core_t0, core_fs) + 1) * core_fs;
  endfunction

  function automatic int model_window(longint write_edge);
    longint ack_rise;
    longint ack_seen;
    longint request_fall;
    longint ack_fall;
    longint ack_gone;
    // request into the core (2 flops), copy start, copy_phase[0..2], acknowledge: five core
    // edges after the one that first samples the request
    ack_rise = core_edge_after(write_edge) + 5 * core_fs;
    // first ring edge that samples the acknowledge high; the request falls two edges later
    ack_seen = write_edge + (floor_div(ack_rise - write_edge, ring_fs) + 1) * ring_fs;
    request_fall = ack_seen + 2 * ring_fs;
    // the fall through the request synchronizer, then the acknowledge falls: two core edges
    // after the one that first samples the request low
    ack_fall = core_edge_after(request_fall) + 2 * core_fs;
    ack_gone = write_edge + (floor_div(ack_fall - write_edge, ring_fs) + 1) * ring_fs;
    // synchronizer (2 edges), settle 01, settle 10, busy clears: at ack_gone + 4 ring edges.
    // busy is set at cycle 1's edge, so the reads of cycles 1 to N see it
    return int'((ack_gone + 4 * ring_fs - write_edge) / ring_fs);
  endfunction

  // One commit at the given phase, with the first read's byte 4 in cycle first_read. Fills
  // seen[k] with the COMMIT value read by the read whose byte 4 is in cycle k, and the
  // internal count of edges with busy set.
  task automatic commit_once(longint phase_fs, int first_read, ref logic [7:0] seen [int],
                             output int internal_window, output longint write_edge,
                             output string problem);
    int idle;
    int k;
    int start;
    int reads;
    longint nominal;
    longint stretch;
    logic [7:0] value;
    logic [7:0] write_frame [6];
    logic [7:0] read_frame [6];
    frame_check_t check;

    problem = "";
    internal_window = -1;
    ring_step(1'b0, 8'h00);
    ring_step(1'b0, 8'h00);
    // The write's bytes follow in the next six cycles and its closing idle after them, so
    // the edge that takes it is the eighth after the one of this cycle.
    nominal = $time + ring_fs / 2 + 8 * ring_fs;
    stretch = modulo(core_t0 + phase_fs - nominal, core_fs);
    ring_step(1'b0, 8'h00, stretch);

    write_frame = '{8'h00, 8'h02, 8'h01, 8'h00, 8'h01, 8'h00};
    check.first = ring_cycle + 1;
    check.expect_bytes = '{8'h80, 8'h02, 8'h01, 8'h00, 8'h01, 8'h01};
    check.care = '{8'hff, 8'hff, 8'hff, 8'hff, 8'hff, 8'hff};
    check.what = "COMMIT write";
    checks.push_back(check);
    send_frame(write_frame);
    idle = ring_cycle + 1;
    ring_step(1'b0, 8'h00);

    // reads, the first with byte 4 in cycle idle + first_read
    k = first_read;
    reads = 0;
    while (ring_cycle + 1 < idle + k - 4)
      ring_step(1'b0, 8'h00);
    forever begin
      start = ring_cycle + 1;
      read_frame = '{8'h00, 8'h01, 8'h01, 8'($urandom), 8'($urandom), 8'h00};
      check.first = start;
      check.expect_bytes = '{8'h80, 8'h01, 8'h01, 8'h00, 8'h00, 8'h01};
      check.care = '{8'hff, 8'hff, 8'hff, 8'hff, 8'h00, 8'hff};
      check.what = $sformatf("COMMIT read with byte 4 in cycle %0d", k);
      checks.push_back(check);
      send_frame(read_frame);
      ring_step(1'b0, 8'h00);
      reads++;
      // byte 4 of the read, sent in cycle start + 4, leaves in cycle start + 6
      value = out_valid_at[start + 6] ? out_data_at[start + 6] : 8'hxx;
      seen[k] = value;
      if (value !== 8'h01) begin
        if (value !== 8'h02)
          problem = $sformatf("COMMIT read %02h in cycle %0d, expected busy (01) or done (02)", value, k);
        break;
      end
      if (reads == READS_MAX) begin
        problem = $sformatf("COMMIT still reads busy after %0d reads (cycle %0d)", reads, k);
        break;
      end
      k += READ_SPACING;
    end
    ring_step(1'b0, 8'h00);
    ring_step(1'b0, 8'h00);

    write_edge = rise_time[idle + 1];
    if (problem == "")
      problem = check_frames();
    else
      checks.delete();
    if (problem == "" && modulo(write_edge - core_t0, core_fs) != phase_fs)
      problem = $sformatf("the write's edge fell at phase %s ns, not %s ns",
                          ns_text(modulo(write_edge - core_t0, core_fs)), ns_text(phase_fs));
    // busy_at[c] is the flop after the rising edge of cycle c - 1
    if (problem == "" && busy_at[idle + 1] !== 1'b0)
      problem = "the busy flop was set before the write's edge";
    if (problem == "") begin
      internal_window = 0;
      while (busy_at.exists(idle + internal_window + 2) && busy_at[idle + internal_window + 2] === 1'b1)
        internal_window++;
    end
  endtask

  initial begin
    longint phase_list [$];
    int measured_min;
    int measured_max;
    int model_mismatches;
    string label;

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("FAIL no +period_ns given");
      $fatal(1, "commit window: no clk_core period");
    end
    if (!$value$plusargs("min=%d", bound_min) || !$value$plusargs("max=%d", bound_max)) begin
      $display("FAIL no bound given (+min=N +max=N)");
      $fatal(1, "commit window: no bound");
    end
    void'($value$plusargs("ring_ns=%f", ring_ns));
    void'($value$plusargs("phases=%d", phases));
    core_fs = fs_of(period_ns);
    ring_fs = fs_of(ring_ns);
    core_t0 = 1_000 * FS_PER_NS;
    label = $sformatf("clk_core %s ns, clk_ring %s ns", ns_text(core_fs), ns_text(ring_fs));

    for (int i = 0; i < phases; i++)
      phase_list.push_back(core_fs * i / phases);
    if (fs_of(LOCKED_BENCH_PHASE_NS) < core_fs)
      phase_list.push_back(fs_of(LOCKED_BENCH_PHASE_NS));

    // reset both sides with both clocks running, then arm the framer with idle cycles
    clocks_on = 1'b1;
    #(core_t0);
    repeat (6)
      ring_step(1'b0, 8'h00);
    rst_ring_n = 1'b1;
    repeat (6)
      ring_step(1'b0, 8'h00);

    measured_min = 1 << 30;
    measured_max = -1;
    model_mismatches = 0;
    foreach (phase_list[n]) begin
      logic [7:0] seen [int];
      string problem;
      int window;
      int internal_window;
      int model;
      longint write_edge;
      string phase_text;
      bit measured;

      phase_text = $sformatf("%s, phase %s ns", label, ns_text(phase_list[n]));
      problem = "";
      measured = 1'b0;
      window = -1;
      model = -1;
      for (int first_read = FIRST_READ; first_read < FIRST_READ + READ_SPACING && problem == ""; first_read++) begin
        int flop_window;
        commit_once(phase_list[n], first_read, seen, flop_window, write_edge, problem);
        if (problem == "" && window >= 0 && flop_window != window)
          problem = $sformatf("the busy flop held for %0d edges in one commit and %0d in another",
                              window, flop_window);
        if (problem == "") begin
          window = flop_window;
          internal_window = flop_window;
          model = model_window(write_edge);
        end
      end

      // the window as the reads show it: busy up to some cycle N, done from N + 1 on
      if (problem == "") begin
        int last_busy;
        last_busy = -1;
        foreach (seen[k])
          if (seen[k] === 8'h01 && k > last_busy)
            last_busy = k;
        if (last_busy < 0)
          problem = $sformatf("no read saw busy (earliest read in cycle %0d)", FIRST_READ);
        foreach (seen[k])
          if (problem == "" && seen[k] !== 8'h01 && seen[k] !== 8'h02)
            problem = $sformatf("COMMIT read %02h in cycle %0d, expected busy (01) or done (02)", seen[k], k);
        for (int k = FIRST_READ; problem == "" && k <= last_busy + 1; k++) begin
          if (!seen.exists(k))
            problem = $sformatf("no read observed with byte 4 in cycle %0d", k);
          else if (k <= last_busy && seen[k] !== 8'h01)
            problem = $sformatf("COMMIT read done in cycle %0d but busy again in cycle %0d", k, last_busy);
          else if (k == last_busy + 1 && seen[k] !== 8'h02)
            problem = $sformatf("COMMIT read %02h in cycle %0d, expected done", seen[k], k);
        end
        if (problem == "") begin
          window = last_busy;
          measured = 1'b1;
          if (window != internal_window)
            problem = $sformatf("the reads show %0d busy cycles but the busy flop was set for %0d edges",
                                window, internal_window);
          else if (window != model) begin
            problem = $sformatf("busy for %0d ring cycles, the edge model gives %0d", window, model);
            model_mismatches++;
          end
        end
      end

      if (measured) begin
        if (window < measured_min)
          measured_min = window;
        if (window > measured_max)
          measured_max = window;
      end

      if (problem != "") begin
        $display("FAIL %s: %s", phase_text, problem);
        failures++;
      end else if (window < bound_min || window > bound_max) begin
        $display("FAIL %s: COMMIT busy for %0d ring cycles, outside the bound %0d to %0d", phase_text,
                 window, bound_min, bound_max);
        failures++;
      end else begin
        $display("PASS %s: COMMIT busy for %0d ring cycles (reads in cycles %0d to %0d busy, %0d done), bound %0d to %0d",
                 phase_text, window, FIRST_READ, window, window + 1, bound_min, bound_max);
        passes++;
      end
    end

    if (measured_max < 0)
      $display("commit window, %s: %0d phases, no window measured, bound %0d to %0d, %0.1f us simulated",
               label, phase_list.size(), bound_min, bound_max, real'($time) / 1.0e9);
    else
      $display("commit window, %s: %0d phases, busy for %0d to %0d ring cycles, bound %0d to %0d, %0.1f us simulated",
               label, phase_list.size(), measured_min, measured_max, bound_min, bound_max,
               real'($time) / 1.0e9);
    $display("commit_window: %0d passed, %0d failed", passes, failures);
    if (failures == 0)
      $display("COMMIT WINDOW PASS");
    else begin
      $display("COMMIT WINDOW FAIL");
      $fatal(1, "commit window: %0d of %0d phases failed", failures, phase_list.size());
    end
    $finish;
  end

  // watchdog: a phase's seven commits take about 10 us; allow 20 us a phase and 100 us more
  initial begin
    longint limit;
    wait (clocks_on);
    limit = (longint'(phases) + 1) * 20_000 * FS_PER_NS + 100_000 * FS_PER_NS;
    #(limit);
    $display("FAIL timeout: the sweep did not end within %0.0f us", real'(limit) / 1.0e9);
    $display("COMMIT WINDOW FAIL");
    $fatal(1, "commit window: timeout");
  end

endmodule
