// Pulse-table memory on the IHP two-port macro.
module cfr_sram_256x32 (
  input  logic        clk,
  input  logic        port0_enable,
  input  logic        port0_write_enable,
  input  logic [7:0]  port0_address,
  input  logic [31:0] port0_write_data,
  output logic [31:0] port0_read_data,
  input  logic        port1_enable,
  input  logic [7:0]  port1_address,
  output logic [31:0] port1_read_data
);

  // The DLY pins must be tied high for the macro's internal timing, and the
  // BIST inputs are unused.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (port0_enable),
    .A_WEN       (port0_write_enable),
    .A_REN       (~port0_write_enable),
    .A_ADDR      (port0_address),
    .A_DIN       (port0_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (port0_read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (port1_enable),
    .B_WEN       (1'b0),
    .B_REN       (port1_enable),
    .B_ADDR      (port1_address),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (port1_read_data),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
