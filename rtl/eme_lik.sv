// Likelihood lane of one state. The variances and the cross term are brought
// to a 5-bit float form, so that the determinant and the numerator of the
// quadratic form become short products in units of 2^(E0 + E1). Tables then
// give log2 of the determinant and its reciprocal, and the lane sums
// log2(w) - log2(det) / 2 - q / (2 ln 2) into a base-2 log-likelihood. The
// whole-count squares and cross product of P4 also feed the update lane.
module eme_lik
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
  output logic [24:0] square0_p4,
  output logic [24:0] square1_p4,
  output logic signed [25:0] cross_p4,
  output logic signed [LL_W-1:0] ll_p6,
  output logic clamp_p6
);

  localparam int QTERM_W = 10 + FRAC_W;
  localparam logic [QTERM_W-1:0] QTERM_CAP = QTERM_W'(QTERM_MAX_INT * (1 << FRAC_W) - 1);

  // Position of the leading one, 0 for a zero value
  function automatic logic [4:0] leading_one(input logic [18:0] value);
    leading_one = 5'd0;
    for (int b = 1; b < 19; b++) begin
      if (value[b]) begin
        leading_one = 5'(b);
      end
    end
  endfunction

  // The four bits below the leading one, zero-filled below bit 0
  function automatic logic [3:0] mantissa(input logic [18:0] value, input logic [4:0] msb);
    logic [22:0] aligned;
    aligned = {value, 4'b0000} >> msb;
    mantissa = aligned[3:0];
  endfunction

  // Whole counts from quarter counts, rounded and clipped to 13 bits
  function automatic logic signed [12:0] whole_counts(input logic signed [DIFF_W-1:0] d);
    logic signed [DIFF_W:0] rounded;
    rounded = (DIFF_W + 1)'(d) + (DIFF_W + 1)'(2);
    rounded = rounded >>> 2;
    if (rounded > 4095) begin
      whole_counts = 13'sd4095;
    end else begin
      whole_counts = rounded[12:0];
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

  // The banks floor the record before P3, and the cross term stays within VAR_MAX.
  always @(posedge clk) begin
    if (checks_on && stage_valid[3]) begin
      assert (record_p3.v0 >= VAR_W'(VAR_MIN) && record_p3.v1 >= VAR_W'(VAR_MIN));
      assert (record_p3.w >= WEIGHT_W'(WEIGHT_MIN));
      assert (record_p3.c >= -COV_W'(VAR_MAX) && record_p3.c <= COV_W'(VAR_MAX));
    end
  end

  logic clk_p4;
  logic clk_p5;
  logic clk_p6;

  eme_clock_gate u_gate_p4 (
    .clk(clk),
    .enable(stage_valid[3]),
    .test_enable(test_mode),
    .gated_clk(clk_p4)
  );

  eme_clock_gate u_gate_p5 (
    .clk(clk),
    .enable(stage_valid[4]),
    .test_enable(test_mode),
    .gated_clk(clk_p5)
  );

  eme_clock_gate u_gate_p6 (
    .clk(clk),
    .enable(stage_valid[5]),
    .test_enable(test_mode),
    .gated_clk(clk_p6)
  );

  // P4 squares and cross product
  logic signed [12:0] e0;
  logic signed [12:0] e1;

  assign e0 = whole_counts(d0_p3);
  assign e1 = whole_counts(d1_p3);

  // P4 float form of v0, v1 and c
  logic cross_negative;
  logic [18:0] c_magnitude;
  logic c_zero;
  logic [4:0] msb0;
  logic [4:0] msb1;
  logic [4:0] msb_c;
  logic [3:0] mantissa0;
  logic [3:0] mantissa1;
  logic [3:0] mantissa_c;

  assign cross_negative = record_p3.c < 0;
  assign c_magnitude = cross_negative ? 19'(-record_p3.c) : 19'(record_p3.c);
  assign c_zero = record_p3.c == '0;
  assign msb0 = leading_one(record_p3.v0);
  assign msb1 = leading_one(record_p3.v1);
  assign msb_c = leading_one(c_magnitude);
  assign mantissa0 = mantissa(record_p3.v0, msb0);
  assign mantissa1 = mantissa(record_p3.v1, msb1);
  assign mantissa_c = mantissa(c_magnitude, msb_c);

  // Y is -X, or X for a negative c. The sign goes on the mantissa factor, so
  // that cross_p4 holds a plain X for the update lane.
  logic signed [5:0] cross_scale;

  assign cross_scale = cross_negative ? signed'({2'b01, mantissa_c}) : -signed'({2'b01, mantissa_c});

  // P4 normalized determinant
  // With E = msb - 4, x = 2 Ec - E0 - E1 + 8 is 2 msb_c - msb0 - msb1 + 8.
  logic [9:0] mantissa_product;
  logic [9:0] mantissa_c_square;
  logic signed [7:0] det_shift;
  logic [21:0] det_a;
  logic [21:0] det_b;
  logic det_drop;
  logic [17:0] det;

  assign mantissa_product = {1'b1, mantissa0} * {1'b1, mantissa1};
  assign mantissa_c_square = {1'b1, mantissa_c} * {1'b1, mantissa_c};
  assign det_shift = 8'(2 * msb_c) - 8'(msb0) - 8'(msb1) + 8'sd8;
  assign det_a = {4'b0000, mantissa_product, 8'b0};

  always_comb begin
    det_b = '0;
    if (det_shift >= 0) begin
      det_b = 22'(mantissa_c_square) << det_shift[3:0];
    end else if (det_shift >= -8'sd10) begin
      det_b = 22'(mantissa_c_square) >> 4'(-det_shift);
    end
  end

  assign det_drop = !c_zero && (det_shift > 8'sd12 || 26'(det_b) * 26'd16 > 26'(det_a) * 26'd15);
  assign det = (c_zero || det_drop) ? det_a[17:0] : 18'(det_a - det_b);

  // P4 registers
  logic [3:0] mantissa0_p4;
  logic [3:0] mantissa1_p4;
  logic signed [5:0] cross_scale_p4;
  logic [4:0] shift_a_p4;
  logic [4:0] shift_c_p4;
  logic [5:0] shift_b_p4;
  logic [5:0] msb_sum_p4;
  logic cross_off_p4;
  logic drop_p4;
  logic [17:5] det_p4;
  logic [WEIGHT_W-1:0] weight_p4;

  // The numerator shifts are biased into left shifts, by 6 for Ta and Tc and
  // by 24 for Tb, and P5 drops the bias bits.
  always_ff @(posedge clk_p4) begin
    square0_p4 <= 25'(26'(e0) * 26'(e0));
    square1_p4 <= 25'(26'(e1) * 26'(e1));
    cross_p4 <= 26'(e0) * 26'(e1);
    mantissa0_p4 <= mantissa0;
    mantissa1_p4 <= mantissa1;
    cross_scale_p4 <= cross_scale;
    shift_a_p4 <= 5'(5'd18 - msb0);
    shift_c_p4 <= 5'(5'd18 - msb1);
    shift_b_p4 <= 6'(6'd36 + 6'(msb_c) - 6'(msb0) - 6'(msb1));
    msb_sum_p4 <= 6'(msb0) + 6'(msb1);
    cross_off_p4 <= c_zero || det_drop;
    drop_p4 <= det_drop;
    det_p4 <= det[17:5];
    weight_p4 <= record_p3.w;
  end

  // P5 numerator terms
  logic [28:0] product_a;
  logic [28:0] product_c;
  logic signed [30:0] product_b;
  logic [44:0] wide_a;
  logic [44:0] wide_c;
  logic signed [66:0] wide_b;
  logic [38:0] shifted_a;
  logic [38:0] shifted_c;
  logic signed [42:0] shifted_b;
  logic [38:0] term_a;
  logic [38:0] term_c;
  logic signed [42:0] term_b;
  logic signed [44:0] numerator_sum;
  logic [29:0] numerator;

  assign product_a = {1'b1, mantissa1_p4} * square0_p4;
  assign product_c = {1'b1, mantissa0_p4} * square1_p4;
  assign product_b = 31'(cross_p4) * 31'(signed'({cross_scale_p4, 1'b0}));
  assign wide_a = 45'(product_a) << shift_a_p4;
  assign wide_c = 45'(product_c) << shift_c_p4;
  assign wide_b = 67'(product_b) <<< shift_b_p4;
  assign shifted_a = wide_a[44:6];
  assign shifted_c = wide_c[44:6];
  assign shifted_b = wide_b[66:24];
  assign term_a = shifted_a;
  assign term_c = shifted_c;

  always_comb begin
    if (cross_off_p4) begin
      term_b = '0;
    end else begin
      term_b = shifted_b;
    end
  end

  assign numerator_sum = 45'(term_a) + 45'(term_c) + 45'(term_b);

  always_comb begin
    if (numerator_sum < 0) begin
      numerator = '0;
    end else if (numerator_sum > 45'sh3FFF_FFFF) begin
      numerator = 30'h3FFF_FFFF;
    end else begin
      numerator = numerator_sum[29:0];
    end
  end

  // P5 determinant tables
  logic [2:0] det_octave;
  logic [6:0] det_index;
  logic [5:0] half_integer;
  logic [17:0] half_full;
  logic [LL_W-1:0] half;
  logic signed [15:0] log_weight_full;
  logic signed [LL_W-1:0] log_weight;

  always_comb begin
    det_octave = 3'd0;
    for (int b = 13; b < 18; b++) begin
      if (det_p4[b]) begin
        det_octave = 3'(b - 12);
      end
    end
  end

  assign det_index = 7'(det_p4 >> det_octave);
  assign half_integer = msb_sum_p4 + 6'(det_octave) - 6'd4;
  assign half_full = {half_integer, eme_tables_pkg::logd(det_index)};
  assign half = LL_W'(half_full >> (13 - FRAC_W));
  assign log_weight_full = eme_tables_pkg::lw(weight_p4);
  assign log_weight = LL_W'(log_weight_full >>> (12 - FRAC_W));

  // P5 registers
  logic [29:0] numerator_p5;
  logic [9:0] reciprocal_p5;
  logic [2:0] det_octave_p5;
  logic signed [LL_W-1:0] base_p5;
  logic drop_p5;

  always_ff @(posedge clk_p5) begin
    numerator_p5 <= numerator;
    reciprocal_p5 <= eme_tables_pkg::rq(det_index);
    det_octave_p5 <= det_octave;
    base_p5 <= log_weight - signed'(half);
    drop_p5 <= drop_p4;
  end

  // P6 quadratic term and log-likelihood
  // pd is 12 + det_octave, so the shift 10 + pd - F is 22 - F + det_octave.
  logic [39:0] qterm_product;
  logic [39:0] qterm_shifted;
  logic [QTERM_W-1:0] qterm;

  assign qterm_product = numerator_p5 * reciprocal_p5;
  assign qterm_shifted = qterm_product >> (22 - FRAC_W + int'(det_octave_p5));
  assign qterm = (qterm_shifted > 40'(QTERM_CAP)) ? QTERM_CAP : qterm_shifted[QTERM_W-1:0];

  always_ff @(posedge clk_p6) begin
    ll_p6 <= base_p5 - signed'({1'b0, qterm});
    clamp_p6 <= drop_p5;
  end

endmodule
