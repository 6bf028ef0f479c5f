// Granite-EME slice, top level
module granite_eme
  import eme_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_core_n,
  input  logic                       smp_valid,
  input  logic [WELL_W-1:0]          smp_well,
  input  logic [SAMPLE_W-1:0]        smp_x0,
  input  logic [SAMPLE_W-1:0]        smp_x1,
  input  logic                       smp_restart,
  output logic                       res_valid,
  output logic [WELL_W-1:0]          res_well,
  output logic [2:0]                 res_state,
  output logic [STATES*RESP_W-1:0]   res_resp,
  input  logic                       clk_ring,
  input  logic                       rst_ring_n,
  input  logic                       ring_in_valid,
  input  logic [7:0]                 ring_in_data,
  output logic                       ring_out_valid,
  output logic [7:0]                 ring_out_data,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [7:0]                 scan_in,
  output logic [7:0]                 scan_out
);

  logic core_rst_n;
  logic ring_rst_n;
  logic handshake_rst_n;
  logic [LAST_STAGE:0] stage_valid;
  logic [WELL_W-1:0] read_address;
  logic read_enable;
  logic read_load;
  logic p11_load;
  logic p12_load;
  logic [STATES-1:0][3:0] select_p2;
  logic [SAMPLE_W-1:0] x0_p2;
  logic [SAMPLE_W-1:0] x1_p2;
  logic [3:0] step_p3;
  logic [WELL_W-1:0] well_p9;
  logic enable_p9;
  logic write_enable;
  logic [WELL_W-1:0] write_address;
  logic illegal_event;
  logic clamp_event;
  logic configured;
  logic [WELLS-1:0] enable_copy;
  logic [3:0] step_copy;
  logic [STATES-1:0][RECORD_W-1:0] initial_copy;
  wide_record_t record_p3 [STATES];
  logic signed [DIFF_W-1:0] d0_p3 [STATES];
  logic signed [DIFF_W-1:0] d1_p3 [STATES];
  logic [24:0] square0_p4 [STATES];
  logic [24:0] square1_p4 [STATES];
  logic signed [25:0] cross_p4 [STATES];
  logic signed [LL_W-1:0] ll_p6 [STATES];
  logic [STATES-1:0] clamp_p6;
  logic [RESP_W-1:0] resp_p9 [STATES];
  wide_record_t update_record [STATES];
  logic test_request;
  logic test_acknowledge;
  logic test_start;
  logic test_running;
  logic test_status_clear;
  logic test_select;
  logic test_read_enable;
  logic [WELL_W-1:0] test_read_address;
  logic test_write_enable;
  logic [WELL_W-1:0] test_write_address;
  logic [1:0] test_write_pattern;
  logic test_load;
  logic [1:0] test_expected_pattern;
  logic [MACROS-1:0] test_fail_flag;
  logic test_completed;
  logic [MACROS-1:0] test_fail_bits;
  logic [3:0] test_first_macro;
  logic [WELL_W-1:0] test_first_address;
  logic [2:0] test_first_element;
  logic test_first_background;

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'h00;

  // resets
  eme_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .reset_in_n(rst_core_n),
    .test_mode(test_mode),
    .reset_out_n(core_rst_n)
  );

  eme_reset_sync u_ring_reset_sync (
    .clk(clk_ring),
    .reset_in_n(rst_ring_n),
    .test_mode(test_mode),
    .reset_out_n(ring_rst_n)
  );

  // The ring reset on clk_core, for the core's side of the self-test's
  // handshake (u_mbist), which a core reset leaves as it is.
  eme_reset_sync u_handshake_reset_sync (
    .clk(clk_core),
    .reset_in_n(rst_ring_n),
    .test_mode(test_mode),
    .reset_out_n(handshake_rst_n)
  );

  // input port
  eme_input u_input (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .smp_valid(smp_valid),
    .smp_well(smp_well),
    .smp_x0(smp_x0),
    .smp_x1(smp_x1),
    .smp_restart(smp_restart),
    .configured(configured),
    .enable_copy(enable_copy),
    .step_copy(step_copy),
    .test_select(test_select),
    .test_read_enable(test_read_enable),
    .test_read_address(test_read_address),
    .test_write_enable(test_write_enable),
    .test_write_address(test_write_address),
    .stage_valid(stage_valid),
    .read_address(read_address),
    .read_enable(read_enable),
    .read_load(read_load),
    .p11_load(p11_load),
    .p12_load(p12_load),
    .select_p2(select_p2),
    .x0_p2(x0_p2),
    .x1_p2(x1_p2),
    .step_p3(step_p3),
    .well_p9(well_p9),
    .enable_p9(enable_p9),
    .write_enable(write_enable),
    .write_address(write_address),
    .illegal_event(illegal_event)
  );

  // state banks
  for (genvar s = 0; s < STATES; s++) begin : u_bank
    eme_bank #(
      .STATE(s)
    ) bank (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .test_mode(test_mode),
      .stage_valid(stage_valid),
      .read_address(read_address),
      .read_enable(read_enable),
      .read_load(read_load),
      .p11_load(p11_load),
      .p12_load(p12_load),
      .select_p2(select_p2[s]),
      .x0_p2(x0_p2),
      .x1_p2(x1_p2),
      .initial_record(initial_copy[s]),
      .update_record(update_record[s]),
      .write_enable(write_enable),
      .write_address(write_address),
      .test_select(test_select),
      .test_write_pattern(test_write_pattern),
      .test_load(test_load),
      .test_expected_pattern(test_expected_pattern),
      .test_fail(test_fail_flag[2*s+:2]),
      .record_p3(record_p3[s]),
      .d0_p3(d0_p3[s]),
      .d1_p3(d1_p3[s])
    );
  end

  // likelihood lanes
  for (genvar s = 0; s < STATES; s++) begin : u_lik
    eme_lik #(
      .STATE(s)
    ) lane (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .test_mode(test_mode),
      .stage_valid(stage_valid),
      .record_p3(record_p3[s]),
      .d0_p3(d0_p3[s]),
      .d1_p3(d1_p3[s]),
      .square0_p4(square0_p4[s]),
      .square1_p4(square1_p4[s]),
      .cross_p4(cross_p4[s]),
      .ll_p6(ll_p6[s]),
      .clamp_p6(clamp_p6[s])
    );
  end

  assign clamp_event = stage_valid[6] & (|clamp_p6);

  // responsibilities and result register
  eme_resp u_resp (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .stage_valid(stage_valid),
    .ll_p6(ll_p6),
    .well_p9(well_p9),
    .enable_p9(enable_p9),
    .resp_p9(resp_p9),
    .res_valid(res_valid),
    .res_well(res_well),
    .res_state(res_state),
    .res_resp(res_resp)
  );

  // update lanes
  for (genvar s = 0; s < STATES; s++) begin : u_upd
    eme_upd #(
      .STATE(s)
    ) lane (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .test_mode(test_mode),
      .stage_valid(stage_valid),
      .record_p3(record_p3[s]),
      .d0_p3(d0_p3[s]),
      .d1_p3(d1_p3[s]),
      .step_p3(step_p3),
      .square0_p4(square0_p4[s]),
      .square1_p4(square1_p4[s]),
      .cross_p4(cross_p4[s]),
      .resp_p9(resp_p9[s]),
      .update_record(update_record[s])
    );
  end

  // memory self-test
  eme_mbist u_mbist (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .rst_handshake_n(handshake_rst_n),
    .test_mode(test_mode),
    .request(test_request),
    .fail_flag(test_fail_flag),
    .acknowledge(test_acknowledge),
    .start(test_start),
    .running(test_running),
    .status_clear(test_status_clear),
    .select(test_select),
    .read_enable(test_read_enable),
    .read_address(test_read_address),
    .write_enable(test_write_enable),
    .write_address(test_write_address),
    .write_pattern(test_write_pattern),
    .load(test_load),
    .expected_pattern(test_expected_pattern),
    .completed(test_completed),
    .fail_bits(test_fail_bits),
    .first_macro(test_first_macro),
    .first_address(test_first_address),
    .first_element(test_first_element),
    .first_background(test_first_background)
  );

  // register ring
  eme_ring u_ring (
    .clk_ring(clk_ring),
    .rst_ring_n(ring_rst_n),
    .rst_ring_pin_n(rst_ring_n),
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .test_mode(test_mode),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .illegal_event(illegal_event),
    .clamp_event(clamp_event),
    .test_acknowledge(test_acknowledge),
    .test_start(test_start),
    .test_running(test_running),
    .test_status_clear(test_status_clear),
    .test_completed(test_completed),
    .test_fail_bits(test_fail_bits),
    .test_first_macro(test_first_macro),
    .test_first_address(test_first_address),
    .test_first_element(test_first_element),
    .test_first_background(test_first_background),
    .test_request_core(test_request),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .enable_copy(enable_copy),
    .step_copy(step_copy),
    .initial_copy(initial_copy),
    .configured(configured)
  );

endmodule
