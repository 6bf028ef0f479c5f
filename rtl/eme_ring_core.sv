// Core side of the commit. Edge c is the first edge after the synchronized
// request is seen high. At c we copy the enables and the step, at c + 2 the
// initial records, and at c + 3 the acknowledge rises. It falls again once
// the request has fallen. The sticky status bits are kept here and cleared
// at c + 2. The self-test unconfigures the core when it starts, and no
// commit configures it while the test runs.
module eme_ring_core
  import eme_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,
  input  logic                           request,
  input  logic [WELLS-1:0]               enable_config,
  input  logic [3:0]                     step_config,
  input  logic [STATES-1:0][RECORD_W-1:0] initial_config,
  input  logic                           illegal_event,
  input  logic                           clamp_event,
  input  logic                           test_start,
  input  logic                           test_running,
  input  logic                           test_status_clear,
  output logic                           acknowledge,
  output logic                           configured,
  output logic                           illegal_status,
  output logic                           clamp_status,
  output logic [WELLS-1:0]               enable_copy,
  output logic [3:0]                     step_copy,
  output logic [STATES-1:0][RECORD_W-1:0] initial_copy
);

  logic request_core;
  logic request_last;
  logic copy_start;
  logic status_clear;
  logic [2:0] copy_phase;
  logic enable_clk;
  logic initial_clk;

  eme_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(request),
    .data_out(request_core)
  );

  assign copy_start = request_core & ~request_last;

  // handshake sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_last <= 1'b0;
      copy_phase <= 3'b000;
      acknowledge <= 1'b0;
      configured <= 1'b0;
    end else begin
      request_last <= request_core;
      copy_phase <= {copy_phase[1:0], copy_start};
      acknowledge <= copy_phase[2] | (acknowledge & request_core);
      if (test_start) begin
        configured <= 1'b0;
      end else if (copy_phase[1] && !test_running) begin
        configured <= 1'b1;
      end
    end
  end

  // sticky status, an event at the clearing edge is kept
  assign status_clear = copy_phase[1] | test_status_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      illegal_status <= 1'b0;
      clamp_status <= 1'b0;
    end else begin
      illegal_status <= (illegal_status & ~status_clear) | illegal_event;
      clamp_status <= (clamp_status & ~status_clear) | clamp_event;
    end
  end

  // The configuration words cross without synchronizers. The ring refuses
  // writes to them while the request is up, so they are stable here.
  eme_clock_gate u_gate_enable (
    .clk(clk),
    .enable(copy_start),
    .test_enable(test_mode),
    .gated_clk(enable_clk)
  );

  eme_clock_gate u_gate_initial (
    .clk(clk),
    .enable(copy_phase[1]),
    .test_enable(test_mode),
    .gated_clk(initial_clk)
  );

  always_ff @(posedge enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_copy <= '0;
      step_copy <= 4'd1;
    end else begin
      enable_copy <= enable_config;
      step_copy <= step_config;
    end
  end

  always_ff @(posedge initial_clk or negedge rst_n) begin
    if (!rst_n) begin
      initial_copy <= '0;
    end else begin
      initial_copy <= initial_config;
    end
  end

endmodule
