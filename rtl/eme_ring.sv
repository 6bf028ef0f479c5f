// Register ring of the slice. The framer edits the byte stream on clk_ring,
// and the register file here answers its reads and takes its writes. A write
// to COMMIT raises a request that the core side turns into a copy of the
// configuration, and COMMIT reports done or failed once the handshake has
// ended, depending on whether the core came out of it configured. A write to
// MBIST raises the self-test's request in the same way, and the results are
// copied when the core acknowledges it.
module eme_ring
  import eme_pkg::*;
(
  input  logic                           clk_ring,
  input  logic                           rst_ring_n,
  input  logic                           rst_ring_pin_n,
  input  logic                           clk_core,
  input  logic                           rst_core_n,
  input  logic                           test_mode,
  input  logic                           ring_in_valid,
  input  logic [7:0]                     ring_in_data,
  input  logic                           illegal_event,
  input  logic                           clamp_event,
  input  logic                           test_acknowledge,
  input  logic                           test_start,
  input  logic                           test_running,
  input  logic                           test_status_clear,
  input  logic                           test_completed,
  input  logic [MACROS-1:0]              test_fail_bits,
  input  logic [3:0]                     test_first_macro,
  input  logic [WELL_W-1:0]              test_first_address,
  input  logic [2:0]                     test_first_element,
  input  logic                           test_first_background,
  output logic                           test_request_core,
  output logic                           ring_out_valid,
  output logic [7:0]                     ring_out_data,
  output logic [WELLS-1:0]               enable_copy,
  output logic [3:0]                     step_copy,
  output logic [STATES-1:0][RECORD_W-1:0] initial_copy,
  output logic                           configured
);

  localparam logic [7:0] STEP_ADDRESS = 8'h00;
  localparam logic [7:0] COMMIT_ADDRESS = 8'h01;
  localparam logic [7:0] STATUS_ADDRESS = 8'h02;
  localparam logic [7:0] TEST_ADDRESS = 8'h03;
  localparam logic [7:0] TEST_FAIL_ADDRESS = 8'h04;
  localparam logic [7:0] TEST_WORD_ADDRESS = 8'h05;
  localparam logic [7:0] TEST_FIRST_ADDRESS = 8'h06;
  localparam logic [7:0] INIT_BASE = 8'h10;
  localparam int INIT_WORDS = 4 * STATES;
  localparam int ENABLE_WORDS = WELLS / 16;

  logic [7:0] register_address;
  logic [15:0] write_data;
  logic write_strobe;
  logic [15:0] read_data;
  logic read_ok;
  logic write_ok;
  logic is_init;
  logic is_enable;
  logic [7:0] init_offset;
  logic [4:0] init_index;
  logic [5:0] enable_index;
  logic step_in_range;
  logic commit_write;
  logic step_clk;
  logic [3:0] step_word;
  logic [15:0] init_word [INIT_WORDS];
  logic [15:0] enable_word [ENABLE_WORDS];
  logic [STATES-1:0][RECORD_W-1:0] initial_config;
  logic [WELLS-1:0] enable_config;
  logic request;
  logic request_core;
  logic busy;
  logic [1:0] settle;
  logic done;
  logic failed;
  logic acknowledge;
  logic acknowledge_ring;
  logic configured_ring;
  logic illegal_status;
  logic illegal_ring;
  logic clamp_status;
  logic clamp_ring;
  logic test_write;
  logic test_request;
  logic test_busy;
  logic test_done;
  logic test_acknowledge_ring;
  logic test_take;
  logic result_clk;
  logic completed_ring;
  logic [MACROS-1:0] fail_ring;
  logic [WELL_W-1:0] word_ring;
  logic [7:0] first_ring;
  logic test_fail;
  logic test_aborted;

  eme_ring_framer u_framer (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data),
    .register_address(register_address),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .read_data(read_data),
    .read_ok(read_ok),
    .write_ok(write_ok)
  );

  // address decode
  assign init_offset = register_address - INIT_BASE;
  assign init_index = init_offset[4:0];
  assign is_init = (init_offset < 8'(INIT_WORDS));
  assign enable_index = register_address[5:0];
  assign is_enable = (register_address[7:6] == 2'b01);
  assign step_in_range = (write_data >= 16'(K_MIN)) & (write_data <= 16'(K_MAX));

  // register read
  always_comb begin
    read_data = 16'h0000;
    read_ok = 1'b1;
    if (register_address == STEP_ADDRESS) begin
      read_data[3:0] = step_word;
    end else if (register_address == COMMIT_ADDRESS) begin
      read_data[2:0] = {failed, done, busy};
    end else if (register_address == STATUS_ADDRESS) begin
      read_data[2:0] = {clamp_ring, illegal_ring, configured_ring};
    end else if (register_address == TEST_ADDRESS) begin
      read_data[3:0] = {test_aborted, test_fail, test_done, test_busy};
    end else if (register_address == TEST_FAIL_ADDRESS) begin
      read_data[MACROS-1:0] = fail_ring & {MACROS{completed_ring}};
    end else if (register_address == TEST_WORD_ADDRESS) begin
      read_data[WELL_W-1:0] = word_ring & {WELL_W{completed_ring}};
    end else if (register_address == TEST_FIRST_ADDRESS) begin
      read_data[7:0] = first_ring & {8{completed_ring}};
    end else if (is_init) begin
      for (int i = 0; i < INIT_WORDS; i++) begin
        if (init_index == 5'(i)) begin
          read_data = init_word[i];
        end
      end
    end else if (is_enable) begin
      read_data = enable_word[enable_index];
    end else begin
      read_ok = 1'b0;
    end
  end

  // write acceptance. STATUS and the test's results are read only, and every
  // write is refused while a commit or a test is busy.
  always_comb begin
    write_ok = 1'b0;
    if (!busy && !test_busy) begin
      if (register_address == STEP_ADDRESS) begin
        write_ok = step_in_range;
      end else if (register_address == COMMIT_ADDRESS) begin
        write_ok = 1'b1;
      end else if (register_address == TEST_ADDRESS) begin
        write_ok = 1'b1;
      end else begin
        write_ok = is_init | is_enable;
      end
    end
  end

  // configuration words, each gated by its own write
  eme_clock_gate u_gate_step (
    .clk(clk_ring),
    .enable(write_strobe & (register_address == STEP_ADDRESS)),
    .test_enable(test_mode),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_word <= write_data[3:0];
  end

  for (genvar i = 0; i < INIT_WORDS; i++) begin : g_init
    logic word_clk;
    logic [15:0] word;

    eme_clock_gate u_gate (
      .clk(clk_ring),
      .enable(write_strobe & is_init & (init_index == 5'(i))),
      .test_enable(test_mode),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= write_data;
    end

    assign init_word[i] = word;
    assign initial_config[i/4][16*(i%4)+:16] = word;
  end

  for (genvar i = 0; i < ENABLE_WORDS; i++) begin : g_enable
    logic word_clk;
    logic [15:0] word;

    eme_clock_gate u_gate (
      .clk(clk_ring),
      .enable(write_strobe & is_enable & (enable_index == 6'(i))),
      .test_enable(test_mode),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= write_data;
    end

    assign enable_word[i] = word;
    assign enable_config[16*i+:16] = word;
  end

  // commit handshake, ring side
  assign commit_write = write_strobe & (register_address == COMMIT_ADDRESS);

  // configured is read at least three ring cycles after the request falls.
  // A core that left reset just before the fall copies once more and sets
  // configured up to four core cycles (40 ns) later, and its synchronizer
  // takes two more ring cycles.
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      request <= 1'b0;
      busy <= 1'b0;
      settle <= 2'b00;
      done <= 1'b0;
      failed <= 1'b0;
    end else if (commit_write) begin
      request <= 1'b1;
      busy <= 1'b1;
      done <= 1'b0;
      failed <= 1'b0;
    end else if (request) begin
      if (acknowledge_ring) begin
        request <= 1'b0;
      end
    end else if (settle[1]) begin
      settle <= 2'b00;
      busy <= 1'b0;
      done <= configured_ring;
      failed <= ~configured_ring;
    end else if (settle[0]) begin
      settle <= 2'b10;
    end else if (busy && !acknowledge_ring) begin
      settle <= 2'b01;
    end
  end

  // self-test handshake, ring side
  // The results are copied at the edge that first sees the acknowledge, and
  // only a copy that found the completed bit set shows them.
  assign test_write = write_strobe & (register_address == TEST_ADDRESS);
  assign test_take = test_request & test_acknowledge_ring;
  assign test_fail = test_done & completed_ring & (|fail_ring);
  assign test_aborted = test_done & ~completed_ring;

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      test_request <= 1'b0;
      test_busy <= 1'b0;
      test_done <= 1'b0;
    end else if (test_write) begin
      test_request <= 1'b1;
      test_busy <= 1'b1;
      test_done <= 1'b0;
    end else if (test_request) begin
      if (test_acknowledge_ring) begin
        test_request <= 1'b0;
      end
    end else if (test_busy && !test_acknowledge_ring) begin
      test_busy <= 1'b0;
      test_done <= 1'b1;
    end
  end

  eme_clock_gate u_gate_result (
    .clk(clk_ring),
    .enable(test_write | test_take),
    .test_enable(test_mode),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      completed_ring <= 1'b0;
      fail_ring <= '0;
      word_ring <= '0;
      first_ring <= 8'h00;
    end else if (test_take) begin
      completed_ring <= test_completed;
      fail_ring <= test_fail_bits;
      word_ring <= test_first_address;
      first_ring <= {test_first_background, test_first_element, test_first_macro};
    end else begin
      completed_ring <= 1'b0;
      fail_ring <= '0;
      word_ring <= '0;
      first_ring <= 8'h00;
    end
  end

  eme_sync u_test_acknowledge_sync (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .data_in(test_acknowledge),
    .data_out(test_acknowledge_ring)
  );

  // requests into clk_core
  // Both requests reach the core only while the reset pin is high. At power-up the request
  // registers are undefined until the ring reset has acted, and the core takes a request
  // that is high when it leaves reset as a new one. The pin is low from power-up and rises
  // only after the ring reset has acted, so the core sees 0 until the host writes.
  assign request_core = request & rst_ring_pin_n;
  assign test_request_core = test_request & rst_ring_pin_n;

  // core side
  eme_ring_core u_core (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .request(request_core),
    .enable_config(enable_config),
    .step_config(step_word),
    .initial_config(initial_config),
    .illegal_event(illegal_event),
    .clamp_event(clamp_event),
    .test_start(test_start),
    .test_running(test_running),
    .test_status_clear(test_status_clear),
    .acknowledge(acknowledge),
    .configured(configured),
    .illegal_status(illegal_status),
    .clamp_status(clamp_status),
    .enable_copy(enable_copy),
    .step_copy(step_copy),
    .initial_copy(initial_copy)
  );

  // status into clk_ring
  eme_sync u_acknowledge_sync (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .data_in(acknowledge),
    .data_out(acknowledge_ring)
  );

  eme_sync u_configured_sync (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .data_in(configured),
    .data_out(configured_ring)
  );

  eme_sync u_illegal_sync (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .data_in(illegal_status),
    .data_out(illegal_ring)
  );

  eme_sync u_clamp_sync (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .data_in(clamp_status),
    .data_out(clamp_ring)
  );

endmodule
