// Input port. We capture the sample pins at P0 and keep the valid bits to P12
// and the wells to P10. The well in P0 is compared with the tracker and the
// outcome is registered at P1: a match at P8, P9 or P10 selects a forwarded
// record and suppresses the macro read, and a match at P1 to P7 is an illegal
// repeat unless the sample restarts. The same outcome tells the banks when
// their read and copy registers must load. Samples are dropped at P1 while the
// core is not configured.
module eme_input
  import eme_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       smp_valid,
  input  logic [WELL_W-1:0]          smp_well,
  input  logic [SAMPLE_W-1:0]        smp_x0,
  input  logic [SAMPLE_W-1:0]        smp_x1,
  input  logic                       smp_restart,
  input  logic                       configured,
  input  logic [WELLS-1:0]           enable_copy,
  input  logic [3:0]                 step_copy,
  input  logic                       test_select,
  input  logic                       test_read_enable,
  input  logic [WELL_W-1:0]          test_read_address,
  input  logic                       test_write_enable,
  input  logic [WELL_W-1:0]          test_write_address,
  output logic [LAST_STAGE:0]        stage_valid,
  output logic [WELL_W-1:0]          read_address,
  output logic                       read_enable,
  output logic                       read_load,
  output logic                       p11_load,
  output logic                       p12_load,
  output logic [STATES-1:0][3:0]     select_p2,
  output logic [SAMPLE_W-1:0]        x0_p2,
  output logic [SAMPLE_W-1:0]        x1_p2,
  output logic [3:0]                 step_p3,
  output logic [WELL_W-1:0]          well_p9,
  output logic                       enable_p9,
  output logic                       write_enable,
  output logic [WELL_W-1:0]          write_address,
  output logic                       illegal_event
);

  localparam int TRACKED = 10;

  logic [LAST_STAGE:0] valid;
  logic [TRACKED:0] stage_clk;
  logic [WELL_W-1:0] well [TRACKED+1];
  logic [TRACKED:1] match;
  logic enable [1:9];
  logic [WELL_W-1:0] well_p0;
  logic restart_p0;
  logic [SAMPLE_W-1:0] x0_p0;
  logic [SAMPLE_W-1:0] x1_p0;
  logic [SAMPLE_W-1:0] x0_p1;
  logic [SAMPLE_W-1:0] x1_p1;
  logic enable_p1;
  logic [3:0] step_p1;
  logic [3:0] step_p2;
  logic forward;
  logic [3:0] select_p0;
  logic [STATES-1:0][3:0] select_p1;
  logic read_p1;
  logic sample_read;

  // stage clock gates
  for (genvar n = 0; n <= TRACKED; n++) begin : g_stage_gate
    logic load;

    if (n == 0) begin : g_first
      assign load = smp_valid;
    end else begin : g_next
      assign load = valid[n-1];
    end

    eme_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(test_mode),
      .gated_clk(stage_clk[n])
    );
  end

  // valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid[0] <= smp_valid;
      valid[1] <= valid[0] & configured;
      valid[LAST_STAGE:2] <= valid[LAST_STAGE-1:1];
    end
  end

  assign stage_valid = valid;

  // P0 capture
  always_ff @(posedge stage_clk[0]) begin
    well_p0 <= smp_well;
    x0_p0 <= smp_x0;
    x1_p0 <= smp_x1;
    restart_p0 <= smp_restart;
  end

  assign well[0] = well_p0;

  // well tracker
  for (genvar n = 1; n <= TRACKED; n++) begin : g_track
    logic [WELL_W-1:0] well_q;

    always_ff @(posedge stage_clk[n]) begin
      well_q <= well[n-1];
    end

    assign well[n] = well_q;
    assign match[n] = valid[n] & (well_q == well_p0);
  end

  // forwarding select, one-hot {restart, p12, p11, p10}, youngest match first
  assign forward = |match[10:8];

  always_comb begin
    select_p0 = 4'b0000;
    if (restart_p0) begin
      select_p0[3] = 1'b1;
    end else if (match[8]) begin
      select_p0[0] = 1'b1;
    end else if (match[9]) begin
      select_p0[1] = 1'b1;
    end else if (match[10]) begin
      select_p0[2] = 1'b1;
    end
  end

  // macro read, captured by the macros at the P1 edge
  // The self-test's addresses and enables join here, where the function's
  // leave for all ten macros, so that the test adds no bus of its own. Its
  // enables are added rather than chosen: a sample reads only while the core
  // is configured and writes only at a valid P10, and neither happens while
  // the test owns the macros. The select then stays off the enables, which a
  // core reset must clear within the cycle.
  assign sample_read = valid[0] & ~restart_p0 & ~forward;
  assign read_address = test_select ? test_read_address : well_p0;
  assign read_enable = test_read_enable | (sample_read & configured);

  // P1, with one select copy for each bank so that every forwarding mux
  // has its own local driver
  always_ff @(posedge stage_clk[1]) begin
    x0_p1 <= x0_p0;
    x1_p1 <= x1_p0;
    step_p1 <= step_copy;
    enable_p1 <= enable_copy[well_p0];
    select_p1 <= {STATES{select_p0}};
  end

  // loads of the banks' read and copy registers
  // The P2 read registers take the macro data only after a macro read. The P11
  // and P12 copies of the update register load only for a younger sample of the
  // same well that will select them at P2: at a distance of 9 that sample is at
  // P1 when the P11 copy loads, and at 10 it is at P0 then and at P1 when the
  // P12 copy loads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_p1 <= 1'b0;
    end else begin
      read_p1 <= sample_read;
    end
  end

  assign read_load = valid[1] & read_p1;
  assign p11_load = valid[10] & (select_p1[0][1] | select_p0[2]);
  assign p12_load = valid[11] & select_p1[0][2];

  // illegal repeat
  // A restart takes the initial records and its write-back replaces that of
  // the earlier sample, so it is no illegal repeat at any distance.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      illegal_event <= 1'b0;
    end else begin
      illegal_event <= valid[0] & configured & ~restart_p0 & (|match[7:1]);
    end
  end

  // P2
  always_ff @(posedge stage_clk[2]) begin
    x0_p2 <= x0_p1;
    x1_p2 <= x1_p1;
    step_p2 <= step_p1;
    select_p2 <= select_p1;
  end

  // P3
  always_ff @(posedge stage_clk[3]) begin
    step_p3 <= step_p2;
  end

  // enable bit, carried to P9
  assign enable[1] = enable_p1;

  for (genvar n = 2; n <= 9; n++) begin : g_enable
    logic enable_q;

    always_ff @(posedge stage_clk[n]) begin
      enable_q <= enable[n-1];
    end

    assign enable[n] = enable_q;
  end

  assign enable_p9 = enable[9];
  assign well_p9 = well[9];
  assign write_address = test_select ? test_write_address : well[10];
  assign write_enable = test_write_enable | valid[10];

endmodule
