// State bank for one state. The record of each well is held in two macros
// (lo with the means, hi with the coded variances, cross term and weight).
// At P3 we pick the record from the initial configuration, the wide P10, P11
// or P12 copy, or the decoded macro data, apply the floors and form d. The
// P10 record is encoded with a dithered rounding on its way to the write port.
module eme_bank
  import eme_pkg::*;
#(
  parameter int STATE = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic [LAST_STAGE:0]        stage_valid,
  input  logic [WELL_W-1:0]          read_address,
  input  logic                       read_enable,
  input  logic                       read_load,
  input  logic                       p11_load,
  input  logic                       p12_load,
  input  logic [3:0]                 select_p2,
  input  logic [SAMPLE_W-1:0]        x0_p2,
  input  logic [SAMPLE_W-1:0]        x1_p2,
  input  logic [RECORD_W-1:0]        initial_record,
  input  wide_record_t               update_record,
  input  logic                       write_enable,
  input  logic [WELL_W-1:0]          write_address,
  input  logic                       test_select,
  input  logic [1:0]                 test_write_pattern,
  input  logic                       test_load,
  input  logic [1:0]                 test_expected_pattern,
  output logic [1:0]                 test_fail,
  output wide_record_t               record_p3,
  output logic signed [DIFF_W-1:0]   d0_p3,
  output logic signed [DIFF_W-1:0]   d1_p3
);

  localparam int WIDE_W = 2 * MEAN_W + 2 * VAR_W + COV_W + WEIGHT_W;
  localparam int DITHER_W = 24;
  localparam logic [DITHER_W-1:0] DITHER_SEED = 24'hB5AD4E ^ DITHER_W'(STATE);
  localparam logic signed [DIFF_W-1:0] DIFF_MAX = {1'b0, {(DIFF_W-1){1'b1}}};
  localparam logic signed [DIFF_W-1:0] DIFF_MIN = {1'b1, {(DIFF_W-1){1'b0}}};

  // float code to counts squared
  function automatic logic [VAR_W-1:0] decode_code(input logic [CODE_W-1:0] code);
    logic [3:0] exponent;
    logic [VAR_W-1:0] mantissa;
    exponent = code[7:4];
    mantissa = VAR_W'(code[3:0]);
    if (exponent == 4'd0) begin
      return mantissa;
    end
    return (mantissa + VAR_W'(16)) << (exponent - 4'd1);
  endfunction

  function automatic wide_record_t decode_record(input logic [RECORD_W-1:0] stored);
    wide_record_t wide;
    logic [VAR_W-1:0] magnitude;
    wide.m0 = stored[15:0];
    wide.m1 = stored[31:16];
    wide.v0 = decode_code(stored[39:32]);
    wide.v1 = decode_code(stored[47:40]);
    magnitude = decode_code(stored[55:48]);
    wide.c = stored[56] ? -COV_W'(magnitude) : COV_W'(magnitude);
    wide.w = stored[63:57];
    return wide;
  endfunction

  // Counts squared to float code, rounded with a dither of one stored step.
  // The value is magnitude + increment, so that a negative cross term enters
  // as its ones' complement and no negation sits on the path to the write
  // port. Once the leading one is shifted to the top bit, the rounding is the
  // carry out of the eight bits below the mantissa plus the dither. Filling
  // the bits below the shifted value with ones lets the increment enter as
  // that adder's carry in.
  function automatic logic [CODE_W-1:0] encode_code(input logic [VAR_W-1:0] magnitude, input logic increment, input logic [7:0] dither);
    logic [3:0] shift;
    logic [VAR_W-1:0] normal;
    logic [13:0] below;
    logic [13:0] filled;
    logic carry_in;
    logic [8:0] sum;
    logic [7:0] truncated;
    logic [8:0] rounded;
    if (magnitude < VAR_W'(16)) begin
      return {3'd0, {1'b0, magnitude[3:0]} + {4'd0, increment}};
    end

    // normalize in four steps, the exponent is 15 - shift
    normal = magnitude;
    shift[3] = (normal[18:11] == 8'd0);
    if (shift[3]) begin
      normal = normal << 8;
    end
    shift[2] = (normal[18:15] == 4'd0);
    if (shift[2]) begin
      normal = normal << 4;
    end
    shift[1] = (normal[18:17] == 2'd0);
    if (shift[1]) begin
      normal = normal << 2;
    end
    shift[0] = ~normal[18];
    if (shift[0]) begin
      normal = normal << 1;
    end

    // dithered rounding
    below = ~(14'h3FFF << shift);
    filled = normal[13:0] | below;
    carry_in = increment & (&filled[5:0]);
    sum = {1'b0, filled[13:6]} + {1'b0, dither & ~below[13:6]} + {8'd0, carry_in};
    truncated = {~shift, normal[17:14]};
    rounded = {1'b0, truncated} + 9'd1;
    return sum[8] ? (rounded[7:0] | {8{rounded[8]}}) : truncated;
  endfunction

  function automatic logic signed [DIFF_W-1:0] difference(input logic [SAMPLE_W-1:0] x, input logic [MEAN_W-1:0] mean);
    logic signed [MEAN_W+1:0] full;
    full = signed'({2'b00, x, 2'b00}) - signed'({2'b00, mean});
    if (full > (MEAN_W+2)'(DIFF_MAX)) begin
      return DIFF_MAX;
    end
    if (full < (MEAN_W+2)'(DIFF_MIN)) begin
      return DIFF_MIN;
    end
    return full[DIFF_W-1:0];
  endfunction

  function automatic logic [DITHER_W-1:0] dither_advance(input logic [DITHER_W-1:0] state);
    logic [DITHER_W-1:0] next;
    next = state;
    for (int i = 0; i < 8; i++) begin
      next = {next[22:0], next[23] ^ next[22] ^ next[21] ^ next[16]};
    end
    return next;
  endfunction

  logic [HALF_W-1:0] read_lo;
  logic [HALF_W-1:0] read_hi;
  logic [HALF_W-1:0] read_lo_p2;
  logic [HALF_W-1:0] read_hi_p2;
  logic [HALF_W-1:0] write_lo;
  logic [HALF_W-1:0] write_hi;
  logic read_lo_clk;
  logic read_hi_clk;
  logic p3_clk;
  logic p11_clk;
  logic p12_clk;
  wide_record_t record_p11;
  wide_record_t record_p12;
  wide_record_t macro_record;
  wide_record_t initial_wide;
  wide_record_t selected;
  wide_record_t floored;
  logic none_selected;
  logic [DITHER_W-1:0] dither;
  logic [HALF_W-1:0] test_write_data;
  logic [HALF_W-1:0] test_expected;
  logic test_compare;
  logic [1:0] test_expected_local;
  logic [CODE_W-1:0] v0_code;
  logic [CODE_W-1:0] v1_code;
  logic [CODE_W-1:0] c_code;
  logic c_negative;
  logic [COV_W-1:0] c_ones;

  // self-test words, bit 0 even
  assign test_write_data = {(HALF_W/2){test_write_pattern}};
  assign test_expected = {(HALF_W/2){test_expected_local}};

  // macros
  eme_sram_1024x32 lo (
    .clk(clk),
    .rst_n(rst_n),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_lo),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_lo),
    .test_select(test_select),
    .test_write_data(test_write_data)
  );

  eme_sram_1024x32 hi (
    .clk(clk),
    .rst_n(rst_n),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_hi),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_hi),
    .test_select(test_select),
    .test_write_data(test_write_data)
  );

  // P2 read registers, one gate beside each macro
  eme_clock_gate u_gate_read_lo (
    .clk(clk),
    .enable(read_load | test_load),
    .test_enable(test_mode),
    .gated_clk(read_lo_clk)
  );

  eme_clock_gate u_gate_read_hi (
    .clk(clk),
    .enable(read_load | test_load),
    .test_enable(test_mode),
    .gated_clk(read_hi_clk)
  );

  always_ff @(posedge read_lo_clk) begin
    read_lo_p2 <= read_lo;
  end

  always_ff @(posedge read_hi_clk) begin
    read_hi_p2 <= read_hi;
  end

  // self-test compare beside the read registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_compare <= 1'b0;
      test_expected_local <= 2'b00;
      test_fail <= 2'b00;
    end else begin
      test_compare <= test_load;
      test_expected_local <= test_expected_pattern;
      test_fail[0] <= test_compare & (read_lo_p2 != test_expected);
      test_fail[1] <= test_compare & (read_hi_p2 != test_expected);
    end
  end

  // decode and forwarding mux, an AND-OR because the select is one-hot
  assign macro_record = decode_record({read_hi_p2, read_lo_p2});
  assign initial_wide = decode_record(initial_record);
  assign none_selected = ~|select_p2;

  always_comb begin
    selected = ({WIDE_W{none_selected}} & macro_record)
             | ({WIDE_W{select_p2[0]}} & update_record)
             | ({WIDE_W{select_p2[1]}} & record_p11)
             | ({WIDE_W{select_p2[2]}} & record_p12)
             | ({WIDE_W{select_p2[3]}} & initial_wide);
  end

  // floors
  always_comb begin
    floored = selected;
    if (selected.v0 < VAR_W'(VAR_MIN)) begin
      floored.v0 = VAR_W'(VAR_MIN);
    end
    if (selected.v1 < VAR_W'(VAR_MIN)) begin
      floored.v1 = VAR_W'(VAR_MIN);
    end
    if (selected.w < WEIGHT_W'(WEIGHT_MIN)) begin
      floored.w = WEIGHT_W'(WEIGHT_MIN);
    end
  end

  // P3
  eme_clock_gate u_gate_p3 (
    .clk(clk),
    .enable(stage_valid[2]),
    .test_enable(test_mode),
    .gated_clk(p3_clk)
  );

  always_ff @(posedge p3_clk) begin
    record_p3 <= floored;
    d0_p3 <= difference(x0_p2, floored.m0);
    d1_p3 <= difference(x1_p2, floored.m1);
  end

  // P11 and P12 copies of the update register, loaded only for a repeat that
  // will select them
  eme_clock_gate u_gate_p11 (
    .clk(clk),
    .enable(p11_load),
    .test_enable(test_mode),
    .gated_clk(p11_clk)
  );

  eme_clock_gate u_gate_p12 (
    .clk(clk),
    .enable(p12_load),
    .test_enable(test_mode),
    .gated_clk(p12_clk)
  );

  always_ff @(posedge p11_clk) begin
    record_p11 <= update_record;
  end

  always_ff @(posedge p12_clk) begin
    record_p12 <= record_p11;
  end

  // encoder dither, eight steps at each write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dither <= DITHER_SEED;
    end else if (stage_valid[10]) begin
      dither <= dither_advance(dither);
    end
  end

  // encoder. The sign bit is the sign of c, because a negative c never has a
  // zero magnitude code.
  assign c_negative = update_record.c[COV_W-1];
  assign c_ones = update_record.c ^ {COV_W{c_negative}};
  assign v0_code = encode_code(update_record.v0, 1'b0, dither[7:0]);
  assign v1_code = encode_code(update_record.v1, 1'b0, dither[15:8]);
  assign c_code = encode_code(c_ones[VAR_W-1:0], c_negative, dither[23:16]);
  assign write_lo = {update_record.m1, update_record.m0};
  assign write_hi = {update_record.w, c_negative, c_code, v1_code, v0_code};

endmodule
