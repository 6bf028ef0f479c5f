// Responsibility unit. The winner is the largest log-likelihood (the lowest
// state on a tie), and the distance of each state below it becomes an
// exponent 2^-u from a 32-entry table. The exponents are normalized by their
// sum through a reciprocal table into 8-bit responsibilities, which are
// registered at P9 for the update lanes and, with the winner and the well,
// in the result register at P10. Every valid sample gives a result, and a
// disabled well's result carries state 7 (no call) in place of the winner.
module eme_resp
  import eme_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [LAST_STAGE:0] stage_valid,
  input  logic signed [LL_W-1:0] ll_p6 [STATES],
  input  logic [WELL_W-1:0] well_p9,
  input  logic enable_p9,
  output logic [RESP_W-1:0] resp_p9 [STATES],
  output logic res_valid,
  output logic [WELL_W-1:0] res_well,
  output logic [2:0] res_state,
  output logic [STATES*RESP_W-1:0] res_resp
);

  localparam int DIST_W = LL_W;
  localparam logic [2:0] NO_CALL = 3'd7;

  logic clk_p7;
  logic clk_p8;
  logic clk_p9;
  logic clk_result;
  logic result_load;

  assign result_load = stage_valid[9];

  eme_clock_gate u_gate_p7 (
    .clk(clk),
    .enable(stage_valid[6]),
    .test_enable(test_mode),
    .gated_clk(clk_p7)
  );

  eme_clock_gate u_gate_p8 (
    .clk(clk),
    .enable(stage_valid[7]),
    .test_enable(test_mode),
    .gated_clk(clk_p8)
  );

  eme_clock_gate u_gate_p9 (
    .clk(clk),
    .enable(stage_valid[8]),
    .test_enable(test_mode),
    .gated_clk(clk_p9)
  );

  eme_clock_gate u_gate_result (
    .clk(clk),
    .enable(result_load),
    .test_enable(test_mode),
    .gated_clk(clk_result)
  );

  // P7 winner by pairwise compares
  logic [STATES-1:0] wins;
  logic [2:0] winner;
  logic signed [LL_W-1:0] top;

  always_comb begin
    for (int s = 0; s < STATES; s++) begin
      wins[s] = 1'b1;
      for (int t = 0; t < STATES; t++) begin
        if (t < s && ll_p6[t] >= ll_p6[s]) begin
          wins[s] = 1'b0;
        end
        if (t > s && ll_p6[t] > ll_p6[s]) begin
          wins[s] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    winner = 3'd0;
    top = '0;
    for (int s = 0; s < STATES; s++) begin
      if (wins[s]) begin
        winner = 3'(s);
        top = top | ll_p6[s];
      end
    end
  end

  // P7 registers
  // The exponents are formed at P8, not P7, to leave P7 to the transport
  // from the lanes and the maximum.
  logic [DIST_W-1:0] distance_p7 [STATES];
  logic [2:0] winner_p7;

  always_ff @(posedge clk_p7) begin
    for (int s = 0; s < STATES; s++) begin
      distance_p7[s] <= DIST_W'(top - ll_p6[s]);
    end
    winner_p7 <= winner;
  end

  // P8 exponents
  logic [EXP_W-1:0] exponent [STATES];
  logic [15:0] exponent_sum;
  logic [1:0] sum_octave;
  logic [6:0] sum_index;

  always_comb begin
    for (int s = 0; s < STATES; s++) begin
      logic [DIST_W-FRAC_W-1:0] whole;
      logic [4:0] fraction;
      whole = distance_p7[s][DIST_W-1:FRAC_W];
      fraction = distance_p7[s][FRAC_W-1:FRAC_W-5];
      if (whole >= 13) begin
        exponent[s] = '0;
      end else begin
        exponent[s] = eme_tables_pkg::expt(fraction) >> whole[3:0];
      end
    end
  end

  // P8 sum and reciprocal table
  always_comb begin
    exponent_sum = '0;
    for (int s = 0; s < STATES; s++) begin
      exponent_sum = exponent_sum + 16'(exponent[s]);
    end
  end

  always_comb begin
    if (exponent_sum >= 16'd16384) begin
      sum_octave = 2'd2;
    end else if (exponent_sum >= 16'd8192) begin
      sum_octave = 2'd1;
    end else begin
      sum_octave = 2'd0;
    end
  end

  assign sum_index = 7'(exponent_sum >> (3'd5 + 3'(sum_octave)));

  // P8 registers
  logic [EXP_W-1:0] exponent_p8 [STATES];
  logic [11:0] reciprocal_p8;
  logic [1:0] sum_octave_p8;
  logic [2:0] winner_p8;

  always_ff @(posedge clk_p8) begin
    for (int s = 0; s < STATES; s++) begin
      exponent_p8[s] <= exponent[s];
    end
    reciprocal_p8 <= 12'(eme_tables_pkg::rr(sum_index));
    sum_octave_p8 <= sum_octave;
    winner_p8 <= winner_p7;
  end

  // P9 responsibilities
  // RR lies in 4,096 to 8,160, so its bit 12 is always set and is not
  // registered. An exponent with bit 12 set is exactly the winner's 4,096.
  logic [RESP_W-1:0] responsibility [STATES];
  logic [12:0] reciprocal;

  assign reciprocal = {1'b1, reciprocal_p8};

  always_comb begin
    for (int s = 0; s < STATES; s++) begin
      logic [26:0] product;
      logic [26:0] scaled;
      logic [26:0] shifted;
      if (exponent_p8[s][EXP_W-1]) begin
        product = 27'(reciprocal) << 12;
      end else begin
        product = 27'(exponent_p8[s][EXP_W-2:0]) * 27'(reciprocal);
      end
      scaled = product + (27'd65536 << sum_octave_p8);
      shifted = scaled >> (5'd17 + 5'(sum_octave_p8));
      responsibility[s] = (shifted > 27'd255) ? 8'd255 : shifted[7:0];
    end
  end

  // P9 registers
  logic [2:0] winner_p9;

  always_ff @(posedge clk_p9) begin
    for (int s = 0; s < STATES; s++) begin
      resp_p9[s] <= responsibility[s];
    end
    winner_p9 <= winner_p8;
  end

  // P10 result register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_load;
    end
  end

  always_ff @(posedge clk_result or negedge rst_n) begin
    if (!rst_n) begin
      res_well <= '0;
      res_state <= '0;
      res_resp <= '0;
    end else begin
      res_well <= well_p9;
      res_state <= enable_p9 ? winner_p9 : NO_CALL;
      for (int s = 0; s < STATES; s++) begin
        res_resp[s*RESP_W +: RESP_W] <= resp_p9[s];
      end
    end
  end

endmodule
