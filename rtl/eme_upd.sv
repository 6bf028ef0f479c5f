// Update lane of one state. At P5 the lane subtracts the covariance fields
// from the whole-count squares and cross product of its likelihood lane. These
// differences, d and the floored P3 record wait in one of four slots until
// P9, which applies the step 2^-k to every increment. At P10 each field takes
// one multiply by the responsibility, a dither byte from the update LFSR below
// the rounding point, and saturation to its limits.
module eme_upd
  import eme_pkg::*;
#(
  parameter int STATE = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [LAST_STAGE:0] stage_valid,
  input  wide_record_t record_p3,
  input  logic signed [DIFF_W-1:0] d0_p3,
  input  logic signed [DIFF_W-1:0] d1_p3,
  input  logic [3:0] step_p3,
  input  logic [24:0] square0_p4,
  input  logic [24:0] square1_p4,
  input  logic signed [25:0] cross_p4,
  input  logic [RESP_W-1:0] resp_p9,
  output wide_record_t update_record
);

  localparam logic [63:0] LFSR_SEED = 64'h9E37_79B9_7F4A_7C15 ^ 64'(STATE);
  localparam int DELTA_W = 21;
  localparam int MEAN_STEP_W = DIFF_W + 7;
  localparam int COV_STEP_W = DELTA_W + 7;

  // sat(S - v, -2^20, 2^20 - 1). S is never negative and v is below 2^19, so
  // only the upper limit can be reached.
  function automatic logic signed [DELTA_W-1:0] variance_delta(
    input logic [24:0] square,
    input logic [VAR_W-1:0] variance
  );
    logic signed [25:0] difference;
    difference = signed'(26'(square)) - signed'(26'(variance));
    if (difference > 26'sd1048575) begin
      variance_delta = 21'sd1048575;
    end else begin
      variance_delta = difference[DELTA_W-1:0];
    end
  endfunction

  // sat(X - c, -2^20, 2^20 - 1)
  function automatic logic signed [DELTA_W-1:0] cross_delta(
    input logic signed [25:0] product,
    input logic signed [COV_W-1:0] covariance
  );
    logic signed [26:0] difference;
    difference = 27'(product) - 27'(covariance);
    if (difference > 27'sd1048575) begin
      cross_delta = 21'sd1048575;
    end else if (difference < -27'sd1048576) begin
      cross_delta = -21'sd1048576;
    end else begin
      cross_delta = difference[DELTA_W-1:0];
    end
  endfunction

  function automatic logic [63:0] lfsr_steps(input logic [63:0] value);
    lfsr_steps = value;
    for (int n = 0; n < 8; n++) begin
      lfsr_steps = {lfsr_steps[62:0], lfsr_steps[63] ^ lfsr_steps[62] ^ lfsr_steps[60] ^ lfsr_steps[59]};
    end
  endfunction

  // The range checks are off until the lane's reset has acted: from power-up
  // until rst_n has gone low (the synchronizer holds it high for the first two
  // edges of an all-ones start), and while it is low. They hold from the first
  // edge after the reset ends. Only the checks read the flag, so synthesis
  // drops it. An unknown flag keeps them off.
  logic reset_unseen;
  logic checks_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_unseen <= 1'b0;
    end else begin
      reset_unseen <= reset_unseen;
    end
  end

  assign checks_on = rst_n & ~reset_unseen;

  always @(posedge clk) begin
    if (checks_on && stage_valid[3]) begin
      assert (step_p3 >= 4'(K_MIN) && step_p3 <= 4'(K_MAX));
    end
  end

  // Stage clock gates
  logic clk_p4;
  logic clk_p9;
  logic clk_p10;

  eme_clock_gate u_gate_p4 (
    .clk(clk),
    .enable(stage_valid[3]),
    .test_enable(test_mode),
    .gated_clk(clk_p4)
  );

  eme_clock_gate u_gate_p9 (
    .clk(clk),
    .enable(stage_valid[8]),
    .test_enable(test_mode),
    .gated_clk(clk_p9)
  );

  eme_clock_gate u_gate_p10 (
    .clk(clk),
    .enable(stage_valid[9]),
    .test_enable(test_mode),
    .gated_clk(clk_p10)
  );

  // P4 carry
  typedef struct packed {
    wide_record_t record;
    logic signed [DIFF_W-1:0] d0;
    logic signed [DIFF_W-1:0] d1;
    logic [3:0] step;
  } carry_t;

  carry_t carry_p4;

  always_ff @(posedge clk_p4) begin
    carry_p4 <= '{record: record_p3, d0: d0_p3, d1: d1_p3, step: step_p3};
  end

  // covariance differences
  typedef struct packed {
    logic signed [DELTA_W-1:0] v0;
    logic signed [DELTA_W-1:0] v1;
    logic signed [DELTA_W-1:0] c;
  } delta_t;

  typedef struct packed {
    carry_t carry;
    delta_t delta;
  } slot_t;

  slot_t entry_p4;

  assign entry_p4.carry = carry_p4;
  assign entry_p4.delta.v0 = variance_delta(square0_p4, carry_p4.record.v0);
  assign entry_p4.delta.v1 = variance_delta(square1_p4, carry_p4.record.v1);
  assign entry_p4.delta.c = cross_delta(cross_p4, carry_p4.record.c);

  // P5 to P8 wait in four slots
  // A sample leaves P4 into the slot that the free-running count names, and is read
  // back from that slot at the end of P8, four edges later, when the count has come
  // round to it again. The pipeline never stalls, so no other sample writes that slot
  // in between, and only one slot is clocked in a cycle where four shift stages were.
  logic [1:0] slot_count;
  logic [3:0] slot_clk;
  slot_t [3:0] slot;
  slot_t entry_p8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else begin
      slot_count <= slot_count + 2'd1;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_slot
    eme_clock_gate u_gate (
      .clk(clk),
      .enable(stage_valid[4] & (slot_count == 2'(k))),
      .test_enable(test_mode),
      .gated_clk(slot_clk[k])
    );

    always_ff @(posedge slot_clk[k]) begin
      slot[k] <= entry_p4;
    end
  end

  assign entry_p8 = slot[slot_count];

  // P9 step
  logic signed [MEAN_STEP_W-1:0] step_m0_p9;
  logic signed [MEAN_STEP_W-1:0] step_m1_p9;
  logic signed [COV_STEP_W-1:0] step_v0_p9;
  logic signed [COV_STEP_W-1:0] step_v1_p9;
  logic signed [COV_STEP_W-1:0] step_c_p9;
  wide_record_t record_p9;
  logic [3:0] step_p9;

  always_ff @(posedge clk_p9) begin
    step_m0_p9 <= MEAN_STEP_W'(signed'({entry_p8.carry.d0, 8'b0}) >>> entry_p8.carry.step);
    step_m1_p9 <= MEAN_STEP_W'(signed'({entry_p8.carry.d1, 8'b0}) >>> entry_p8.carry.step);
    step_v0_p9 <= COV_STEP_W'(signed'({entry_p8.delta.v0, 8'b0}) >>> entry_p8.carry.step);
    step_v1_p9 <= COV_STEP_W'(signed'({entry_p8.delta.v1, 8'b0}) >>> entry_p8.carry.step);
    step_c_p9 <= COV_STEP_W'(signed'({entry_p8.delta.c, 8'b0}) >>> entry_p8.carry.step);
    record_p9 <= entry_p8.carry.record;
    step_p9 <= entry_p8.carry.step;
  end

  // Update LFSR, eight steps for each sample entering P10
  logic [63:0] lfsr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr <= LFSR_SEED;
    end else if (stage_valid[9]) begin
      lfsr <= lfsr_steps(lfsr);
    end
  end

  // P10 update
  logic signed [8:0] resp_signed;
  logic signed [36:0] sum_m0;
  logic signed [36:0] sum_m1;
  logic signed [36:0] sum_v0;
  logic signed [36:0] sum_v1;
  logic signed [36:0] sum_c;
  logic signed [20:0] new_m0;
  logic signed [20:0] new_m1;
  logic signed [20:0] new_v0;
  logic signed [20:0] new_v1;
  logic signed [20:0] new_c;
  logic signed [9:0] weight_gap;
  logic signed [17:0] weight_step;
  logic signed [17:0] sum_w;
  logic signed [8:0] new_w;

  assign resp_signed = signed'({1'b0, resp_p9});

  // field + round(P, 16, t) is taken as (field * 2^16 + P + t * 2^8) >> 16.
  assign sum_m0 = signed'({5'b0, record_p9.m0, 16'b0}) + 37'(step_m0_p9) * 37'(resp_signed) + signed'({21'b0, lfsr[7:0], 8'b0});
  assign sum_m1 = signed'({5'b0, record_p9.m1, 16'b0}) + 37'(step_m1_p9) * 37'(resp_signed) + signed'({21'b0, lfsr[15:8], 8'b0});
  assign sum_v0 = signed'({2'b0, record_p9.v0, 16'b0}) + 37'(step_v0_p9) * 37'(resp_signed) + signed'({21'b0, lfsr[23:16], 8'b0});
  assign sum_v1 = signed'({2'b0, record_p9.v1, 16'b0}) + 37'(step_v1_p9) * 37'(resp_signed) + signed'({21'b0, lfsr[31:24], 8'b0});
  assign sum_c = signed'({record_p9.c, 16'b0}) + 37'(step_c_p9) * 37'(resp_signed) + signed'({21'b0, lfsr[39:32], 8'b0});
  assign new_m0 = sum_m0[36:16];
  assign new_m1 = sum_m1[36:16];
  assign new_v0 = sum_v0[36:16];
  assign new_v1 = sum_v1[36:16];
  assign new_c = sum_c[36:16];

  // P10 weight
  assign weight_gap = signed'({2'b0, resp_p9}) - signed'({2'b0, record_p9.w, 1'b0});
  assign weight_step = signed'({weight_gap, 8'b0}) >>> step_p9;
  assign sum_w = signed'({2'b0, record_p9.w, 9'b0}) + weight_step + signed'({9'b0, lfsr[47:40], 1'b0});
  assign new_w = sum_w[17:9];

  // P10 saturation and register
  wide_record_t update_next;

  always_comb begin
    update_next.m0 = (new_m0 < 0) ? '0 : (new_m0 > 21'sd65535) ? 16'hFFFF : new_m0[15:0];
    update_next.m1 = (new_m1 < 0) ? '0 : (new_m1 > 21'sd65535) ? 16'hFFFF : new_m1[15:0];
    update_next.v0 = (new_v0 < 21'(VAR_MIN)) ? VAR_W'(VAR_MIN) : (new_v0 > 21'(VAR_MAX)) ? VAR_W'(VAR_MAX) : new_v0[VAR_W-1:0];
    update_next.v1 = (new_v1 < 21'(VAR_MIN)) ? VAR_W'(VAR_MIN) : (new_v1 > 21'(VAR_MAX)) ? VAR_W'(VAR_MAX) : new_v1[VAR_W-1:0];
    update_next.c = (new_c < -21'(VAR_MAX)) ? COV_W'(-VAR_MAX) : (new_c > 21'(VAR_MAX)) ? COV_W'(VAR_MAX) : new_c[COV_W-1:0];
    update_next.w = (new_w < 9'(WEIGHT_MIN)) ? WEIGHT_W'(WEIGHT_MIN) : (new_w > 9'(WEIGHT_MAX)) ? WEIGHT_W'(WEIGHT_MAX) : new_w[WEIGHT_W-1:0];
  end

  always_ff @(posedge clk_p10) begin
    update_record <= update_next;
  end

endmodule
