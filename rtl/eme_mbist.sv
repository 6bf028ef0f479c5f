// Memory self-test. A synchronized request that the core has not yet
// acknowledged starts the test: we wait for the last accepted sample to
// write back, take the ten macros through the wrapper multiplexers and run
// March C- with a solid and a checkerboard background. The banks compare the
// read data; we gather their flags into a fail bit for each macro and the
// first failure, and raise the acknowledge at the end.
module eme_mbist
  import eme_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_handshake_n,
  input  logic                 test_mode,
  input  logic                 request,
  input  logic [MACROS-1:0]    fail_flag,
  output logic                 acknowledge,
  output logic                 start,
  output logic                 running,
  output logic                 status_clear,
  output logic                 select,
  output logic                 read_enable,
  output logic [WELL_W-1:0]    read_address,
  output logic                 write_enable,
  output logic [WELL_W-1:0]    write_address,
  output logic [1:0]           write_pattern,
  output logic                 load,
  output logic [1:0]           expected_pattern,
  output logic                 completed,
  output logic [MACROS-1:0]    fail_bits,
  output logic [3:0]           first_macro,
  output logic [WELL_W-1:0]    first_address,
  output logic [2:0]           first_element,
  output logic                 first_background
);

  localparam logic [3:0] DRAIN_LAST = 4'd10;
  localparam logic [3:0] CLEAR_AT = 4'd3;
  localparam logic [2:0] TAIL_LAST = 3'd4;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic request_core;
  logic [1:0] awake;
  logic mbist_clk;
  logic [3:0] drain;
  logic [10:0] step;
  logic [2:0] element;
  logic background;
  logic [2:0] tail;
  logic marching;
  logic terminal;
  logic issue;
  logic finish;
  logic clear_results;
  logic down;
  logic [WELL_W-1:0] index;
  logic [WELL_W-1:0] address;
  logic operation_read;
  logic operation_write;
  logic value;
  logic expected_value;
  logic [1:0] read_expected;
  logic [2:0] read_element;
  logic read_background;
  logic [WELL_W+3:0] info [1:3];
  logic [3:0] lowest;

  // Handshake, on the free clock. The request's synchronizer and the
  // acknowledge are reset by the ring reset (rst_handshake_n, the rst_ring_n
  // pin through a reset synchronizer on this clock), with the ring's side of
  // the handshake, and not by the core reset. An acknowledge that is up when
  // a core reset acts stays up until the request falls, so the core never
  // takes a request that it has answered as a new one, and the ring takes
  // the finished test's result even if it sees the acknowledge only after
  // the reset.
  eme_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_handshake_n),
    .data_in(request),
    .data_out(request_core)
  );

  always_ff @(posedge clk or negedge rst_handshake_n) begin
    if (!rst_handshake_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_core & (finish | acknowledge);
    end
  end

  // After a core reset the core takes a standing request at the third edge,
  // as it did when the synchronizer was reset with it, so a test that a core
  // reset stopped starts again from its beginning.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awake <= 2'b00;
    end else begin
      awake <= {awake[0], 1'b1};
    end
  end

  assign start = request_core & awake[1] & ~acknowledge & ~running;

  eme_clock_gate u_gate (
    .clk(clk),
    .enable(running | start),
    .test_enable(test_mode),
    .gated_clk(mbist_clk)
  );

  // sequence: drain, twelve elements, tail
  assign marching = (drain == DRAIN_LAST);
  assign terminal = background & (element == LAST_ELEMENT) & step[10];
  assign issue = running & marching & ~terminal;
  assign finish = running & terminal & (tail == TAIL_LAST);
  assign clear_results = running & (drain == CLEAR_AT);
  assign status_clear = running & marching & ~select;

  always_ff @(posedge mbist_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      drain <= 4'd0;
      step <= 11'd0;
      element <= 3'd0;
      background <= 1'b0;
      tail <= 3'd0;
    end else if (start) begin
      running <= 1'b1;
      drain <= 4'd0;
      step <= 11'd0;
      element <= 3'd0;
      background <= 1'b0;
      tail <= 3'd0;
    end else if (finish) begin
      running <= 1'b0;
    end else if (running) begin
      if (!marching) begin
        drain <= drain + 4'd1;
      end else if (terminal) begin
        tail <= tail + 3'd1;
      end else if (step[10]) begin
        step <= 11'd0;
        if (element == LAST_ELEMENT) begin
          element <= 3'd0;
          background <= 1'b1;
        end else begin
          element <= element + 3'd1;
        end
      end else begin
        step <= step + 11'd1;
      end
    end
  end

  // operation of the current step
  // Background 0 visits the even addresses and then the odd ones, background
  // 1 counts in binary, so that each pair of addresses that differ in bit 0
  // or bit 1 has one background in which they never share a cycle.
  assign down = (element == 3'd3) | (element == 3'd4);
  assign index = down ? ~step[WELL_W-1:0] : step[WELL_W-1:0];
  assign address = background ? index : {index[WELL_W-2:0], index[WELL_W-1]};
  assign operation_read = (element != 3'd0) & ~step[10];
  assign operation_write = (element == 3'd0) ? ~step[10] : ((element != LAST_ELEMENT) & (step != 11'd0));
  assign value = element[0];
  assign expected_value = (element == 3'd2) | (element == 3'd4);

  // macro operation registers
  // The write follows the read of the same address by one cycle, so its
  // address is the read address of the step before.
  // The select has no reset pin of its own and clears at the first edge
  // after running does. Cleared at once, it would turn 342 multiplexers in
  // the cycle in which a core reset starts, as late as the reset tree
  // allows, while the macros' enables it no longer drives are low already.
  always_ff @(posedge clk) begin
    select <= running & (select | issue) & ~finish;
  end

  always_ff @(posedge mbist_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      write_enable <= 1'b0;
      read_address <= '0;
      write_address <= '0;
      write_pattern <= 2'b00;
      read_expected <= 2'b00;
      read_element <= 3'd0;
      read_background <= 1'b0;
    end else begin
      read_enable <= issue & operation_read;
      write_enable <= issue & operation_write;
      read_address <= address;
      write_address <= (element == 3'd0) ? address : read_address;
      write_pattern <= {value, value ^ background};
      read_expected <= {expected_value, expected_value ^ background};
      read_element <= element;
      read_background <= background;
    end
  end

  // compare pipeline
  always_ff @(posedge mbist_clk or negedge rst_n) begin
    if (!rst_n) begin
      load <= 1'b0;
      expected_pattern <= 2'b00;
    end else begin
      load <= read_enable;
      expected_pattern <= read_expected;
    end
  end

  // Each read's address, element and background follow its data, so that
  // they are at hand when the banks' flags arrive three edges later.
  always_ff @(posedge mbist_clk) begin
    info[1] <= {read_background, read_element, read_address};
    info[2] <= info[1];
    info[3] <= info[2];
  end

  always_comb begin
    lowest = 4'd0;
    for (int m = MACROS - 1; m >= 0; m--) begin
      if (fail_flag[m]) begin
        lowest = 4'(m);
      end
    end
  end

  // Results have no reset, so a core reset leaves the last test's result
  // for the ring to copy. The completed bit clears four edges before the
  // results, which keeps a ring copy that saw it high whole.
  always_ff @(posedge mbist_clk) begin
    if (start) begin
      completed <= 1'b0;
    end else if (finish) begin
      completed <= 1'b1;
    end
  end

  always_ff @(posedge mbist_clk) begin
    if (clear_results) begin
      fail_bits <= '0;
      first_macro <= 4'd0;
      first_address <= '0;
      first_element <= 3'd0;
      first_background <= 1'b0;
    end else if (running) begin
      fail_bits <= fail_bits | fail_flag;
      if ((fail_bits == '0) && (fail_flag != '0)) begin
        first_macro <= lowest;
        first_address <= info[3][WELL_W-1:0];
        first_element <= info[3][WELL_W+2:WELL_W];
        first_background <= info[3][WELL_W+3];
      end
    end
  end

endmodule
