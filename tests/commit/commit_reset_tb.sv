// COMMIT against a core reset that overlaps the handshake, on the ring unit

// The sweep moves the core reset from before the write to past the end of the handshake, at
// several phases of clk_core, and compares each commit with the rows of the specification's
// rule. Both clocks lie on a femtosecond grid, and the resets pass through the top's
// synchronizers, so r and L are the edges the specification names.

module commit_reset_tb;

  timeunit 1fs;
  timeprecision 1fs;

  localparam longint FS_PER_NS = 1_000_000;
  localparam int SETTLE_CYCLES = 40;

  logic clk_ring = 1'b0;
  logic clk_core = 1'b0;
  logic rst_ring_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic configured;
  logic core_rst_n;
  logic ring_rst_n;

  eme_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .reset_in_n(rst_core_n),
    .test_mode(1'b0),
    .reset_out_n(core_rst_n)
  );

  eme_reset_sync u_ring_reset_sync (
    .clk(clk_ring),
    .reset_in_n(rst_ring_n),
    .test_mode(1'b0),
    .reset_out_n(ring_rst_n)
  );

  eme_ring dut (
    .clk_ring(clk_ring),
    .rst_ring_n(ring_rst_n),
    .rst_ring_pin_n(rst_ring_n),
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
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

  real period_ns;
  real ring_ns = 50.0;
  longint core_fs;
  longint ring_fs;
  longint core_t0;
  bit clocks_on = 1'b0;
  int ring_cycle = 0;
  longint rise_time [int];
  bit busy_after [int];
  bit done_after [int];
  bit failed_after [int];

  int n_min;
  int n_max;
  int m_core;
  int row_count [5];
  int row_window_min [5];
  int row_window_max [5];
  int failures = 0;
  int trials = 0;
  int ties = 0;

  function automatic longint fs_of(real ns);
    return longint'(ns * real'(FS_PER_NS));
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

  function automatic longint core_edge_after(longint t);
    return core_t0 + (floor_div(t - core_t0, core_fs) + 1) * core_fs;
  endfunction

  function automatic longint ring_edge_after(longint t, longint edge1);
    return edge1 + (floor_div(t - edge1, ring_fs) + 1) * ring_fs;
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

  // COMMIT's flops just after each ring edge are what a read of that cycle returns
  always @(posedge clk_ring) begin
    #1;
    busy_after[ring_cycle] = dut.busy;
    done_after[ring_cycle] = dut.done;
    failed_after[ring_cycle] = dut.failed;
  end

  task automatic ring_step(bit valid, logic [7:0] data, longint stretch_fs = 0);
    clk_ring = 1'b0;
    ring_cycle++;
    ring_in_valid = valid;
    ring_in_data = valid ? data : 8'h00;
    #(ring_fs / 2 + stretch_fs);
    clk_ring = 1'b1;
    rise_time[ring_cycle] = $time;
    #(ring_fs - ring_fs / 2);
  endtask

  // One commit at the given phase, with the core reset pin low from offset_fs after the
  // write's edge (moved to a quarter period after a core edge) for low_cycles core cycles.
  task automatic trial(longint phase_fs, longint offset_fs, int low_cycles);
    logic [7:0] write_frame [6] = '{8'h00, 8'h02, 8'h01, 8'h00, 8'h01, 8'h00};
    longint nominal;
    longint edge1;
    longint pin_low;
    longint pin_high;
    longint reset_acts;
    longint core_runs;
    longint ack_taken;
    longint request_falls;
    longint ack_falls;
    longint ack_gone;
    longint configured_taken;
    longint busy_clears;
    longint first_ring_after;
    int idle;
    int row;
    int latest;
    int window;
    bit expect_done;
    bit tie;
    string problem;

    repeat (3)
      ring_step(1'b0, 8'h00);
    nominal = $time + ring_fs / 2 + 8 * ring_fs;
    edge1 = nominal + modulo(core_t0 + phase_fs - nominal, core_fs);
    ring_step(1'b0, 8'h00, edge1 - nominal);

    pin_low = core_edge_after(edge1 + offset_fs) - core_fs + core_fs / 4;
    pin_high = pin_low + longint'(low_cycles) * core_fs;
    fork
      begin
        #(pin_low - $time);
        rst_core_n = 1'b0;
        #(pin_high - pin_low);
        rst_core_n = 1'b1;
      end
    join_none

    foreach (write_frame[i])
      ring_step(1'b1, write_frame[i]);
    idle = ring_cycle + 1;
    repeat (SETTLE_CYCLES)
      ring_step(1'b0, 8'h00);

    problem = "";
    if (rise_time[idle + 1] != edge1)
      problem = "the write's edge is not where the sweep put it";

    // the handshake without the reset
    ack_taken = ring_edge_after(core_edge_after(edge1) + 5 * core_fs, edge1);
    request_falls = ack_taken + 2 * ring_fs;
    ack_falls = core_edge_after(request_falls) + 2 * core_fs;
    ack_gone = ring_edge_after(ack_falls, edge1);
    configured_taken = ack_gone + 2 * ring_fs;
    busy_clears = ack_gone + 4 * ring_fs;

    // the reset acts at the second core edge with the pin low, the core runs again at the third
    // with it high
    reset_acts = core_edge_after(pin_low) + core_fs;
    core_runs = core_edge_after(pin_high) + 2 * core_fs;
    first_ring_after = ring_edge_after(core_runs, edge1);

    tie = reset_acts == ack_taken || core_runs == request_falls || reset_acts == configured_taken;
    if (reset_acts < ack_taken) begin
      row = 1;
      expect_done = 1'b1;
      latest = int'((first_ring_after - edge1) / ring_fs) + 1 + m_core;
      if (latest < n_max + 1)
        latest = n_max + 1;
    end else if (core_runs <= request_falls) begin
      row = 2;
      expect_done = 1'b1;
      latest = n_max + 1;
    end else if (reset_acts < configured_taken) begin
      row = 3;
      expect_done = 1'b0;
      latest = n_max + 1;
    end else if (reset_acts < busy_clears) begin
      row = 4;
      expect_done = 1'b1;
      latest = int'((busy_clears - edge1) / ring_fs) + 1;
    end else begin
      row = 0;
      expect_done = 1'b1;
      latest = n_max + 1;
    end

    // the first cycle whose read returns done or failed
    window = -1;
    for (int cycle = idle + 1; cycle < idle + SETTLE_CYCLES; cycle++)
      if (!busy_after[cycle]) begin
        window = cycle - (idle + 1);
        break;
      end

    if (problem == "" && window < 0)
      problem = "COMMIT still reads busy";
    else if (problem == "" && window + 1 > latest)
      problem = $sformatf("COMMIT reads done or failed from cycle %0d, the rule's latest is %0d",
                          window + 1, latest);
    else if (problem == "" && done_after[idle + 1 + window] == failed_after[idle + 1 + window])
      problem = "COMMIT reads neither done nor failed, or both";
    else if (problem == "" && !tie && done_after[idle + 1 + window] != expect_done)
      problem = $sformatf("COMMIT reads %s, the rule gives %s", done_after[idle + 1 + window] ? "done" : "failed",
                          expect_done ? "done" : "failed");
    else if (problem == "" && row > 0 && row < 4 && configured != done_after[idle + 1 + window])
      problem = $sformatf("the configured bit is %b after COMMIT reads %s", configured,
                          done_after[idle + 1 + window] ? "done" : "failed");
    else if (problem == "" && row == 4 && configured !== 1'b0)
      problem = "the configured bit is set after a reset that followed the ring's read of it";

    trials++;
    if (tie)
      ties++;
    row_count[row]++;
    if (window >= 0 && window < row_window_min[row])
      row_window_min[row] = window;
    if (window > row_window_max[row])
      row_window_max[row] = window;
    if (problem != "") begin
      failures++;
      if (failures <= 20)
        $display("FAIL row %0d, phase %0.3f ns, reset pin low %0.3f ns after the write's edge for %0d cycles: %s",
                 row, real'(phase_fs) / real'(FS_PER_NS), real'(pin_low - edge1) / real'(FS_PER_NS), low_cycles,
                 problem);
    end
  endtask

  initial begin
    int phases = 16;

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("FAIL no +period_ns given");
      $fatal(1, "commit reset: no clk_core period");
    end
    void'($value$plusargs("phases=%d", phases));
    core_fs = fs_of(period_ns);
    ring_fs = fs_of(ring_ns);
    core_t0 = 1_000 * FS_PER_NS;
    n_min = 8 + int'(floor_div(5 * core_fs, ring_fs)) + int'(floor_div(2 * core_fs, ring_fs));
    n_max = 8 + int'(floor_div(6 * core_fs, ring_fs)) + int'(floor_div(3 * core_fs, ring_fs));
    m_core = 7 - int'(floor_div(-5 * core_fs, ring_fs)) + int'(floor_div(3 * core_fs, ring_fs));
    for (int row = 0; row < 5; row++) begin
      row_window_min[row] = 1 << 30;
      row_window_max[row] = -1;
    end

    clocks_on = 1'b1;
    #(core_t0);
    repeat (6)
      ring_step(1'b0, 8'h00);
    rst_ring_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (6)
      ring_step(1'b0, 8'h00);

    // phases off the grid by 137 fs, so that no core edge meets a ring edge
    for (int phase = 0; phase < phases; phase++)
      for (longint offset = -12 * core_fs; offset <= 40 * core_fs; offset += core_fs / 3)
        for (int low_cycles = 4; low_cycles <= 9; low_cycles += 5)
          trial(core_fs * phase / phases + 137, offset, low_cycles);

    for (int row = 0; row < 5; row++)
      $display("row %0d: %0d commits, first done or failed read after %0d to %0d busy cycles", row, row_count[row],
               row_window_min[row], row_window_max[row]);
    $display("commit reset, clk_core %0.3f ns: %0d commits at %0d phases, N %0d to %0d, M %0d, %0d ties, %0d failed",
             period_ns, trials, phases, n_min, n_max, m_core, ties, failures);
    for (int row = 1; row < 5; row++)
      if (row_count[row] == 0) begin
        $display("FAIL the sweep met no commit of row %0d", row);
        failures++;
      end
    if (failures == 0)
      $display("COMMIT RESET PASS");
    else begin
      $display("COMMIT RESET FAIL");
      $fatal(1, "commit reset: %0d commits failed", failures);
    end
    $finish;
  end

  initial begin
    wait (clocks_on);
    #(longint'(200_000) * 1_000 * FS_PER_NS);
    $display("FAIL timeout: the sweep did not end within 200 ms of simulated time");
    $display("COMMIT RESET FAIL");
    $fatal(1, "commit reset: timeout");
  end

endmodule
