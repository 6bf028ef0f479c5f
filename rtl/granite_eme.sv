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
      .write_address(write_address),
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

  // register ring
  eme_ring u_ring (
    .clk_ring(clk_ring),
    .rst_ring_n(ring_rst_n),
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .test_mode(test_mode),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .illegal_event(illegal_event),
    .clamp_event(clamp_event),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .enable_copy(enable_copy),
    .step_copy(step_copy),
    .initial_copy(initial_copy),
    .configured(configured)
  );

endmodule
