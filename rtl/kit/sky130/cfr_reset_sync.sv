// Reset synchronizer from sky130 cells, bypassed in test mode.
module cfr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic hold;

  sky130_fd_sc_hd__dfrtp_1 u_meta (
    .CLK     (clk),
    .D       (1'b1),
    .RESET_B (rst_n_in),
    .Q       (meta)
  );

  sky130_fd_sc_hd__dfrtp_1 u_hold (
    .CLK     (clk),
    .D       (meta),
    .RESET_B (rst_n_in),
    .Q       (hold)
  );

  // A kit mux, so that synthesis keeps the bypass as one named cell
  sky130_fd_sc_hd__mux2_1 u_bypass (
    .A0 (hold),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
