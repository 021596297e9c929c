// Two-flop synchronizer from sky130 reset flops.
module cfr_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic meta;

  sky130_fd_sc_hd__dfrtp_1 u_meta (
    .CLK     (clk),
    .D       (data_in),
    .RESET_B (rst_n),
    .Q       (meta)
  );

  sky130_fd_sc_hd__dfrtp_1 u_hold (
    .CLK     (clk),
    .D       (meta),
    .RESET_B (rst_n),
    .Q       (data_out)
  );

endmodule
