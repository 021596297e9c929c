// Two-flop synchronizer from IHP reset flops.
module cfr_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic meta;

  sg13g2_dfrbpq_1 u_meta (
    .CLK     (clk),
    .D       (data_in),
    .RESET_B (rst_n),
    .Q       (meta)
  );

  sg13g2_dfrbpq_1 u_hold (
    .CLK     (clk),
    .D       (meta),
    .RESET_B (rst_n),
    .Q       (data_out)
  );

endmodule
