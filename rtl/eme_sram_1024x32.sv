// Two-port 1024x32 macro with port A reading and port B writing, and the
// self-test's write data
module eme_sram_1024x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        test_select,
  input  logic [31:0] test_write_data
);

  logic [31:0] port_write_data;

  // The test's data enters here rather than through the macro's BIST port,
  // whose enable would also switch the macro clock. Its addresses and
  // enables come in with the function's from the input port.
  assign port_write_data = test_select ? test_write_data : write_data;

  // A_DLY and B_DLY must be tied high. The BIST port is unused.
  RM_IHPSG13_2P_1024x32_c2_bm_bist macro (
    .A_CLK(clk),
    .A_MEN(read_enable),
    .A_WEN(1'b0),
    .A_REN(read_enable),
    .A_ADDR(read_address),
    .A_DIN(32'h0000_0000),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM(32'hFFFF_FFFF),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(10'd0),
    .A_BIST_DIN(32'h0000_0000),
    .A_BIST_BM(32'h0000_0000),
    .B_CLK(clk),
    .B_MEN(write_enable),
    .B_WEN(write_enable),
    .B_REN(1'b0),
    .B_ADDR(write_address),
    .B_DIN(port_write_data),
    .B_DLY(1'b1),
    .B_DOUT(),
    .B_BM(32'hFFFF_FFFF),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(10'd0),
    .B_BIST_DIN(32'h0000_0000),
    .B_BIST_BM(32'h0000_0000)
  );

  // The macro has no collision handling, so the read of an address that is
  // written at the same edge must never be issued. The check is off until
  // the core reset has acted, like the lanes' range checks: before it, the
  // self-test's registers may hold any enables and addresses. Only the
  // check reads the flag, so synthesis drops it.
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

  always_ff @(posedge clk) begin
    if (checks_on && read_enable && write_enable) begin
      port_collision: assert (read_address != write_address);
    end
  end

endmodule
