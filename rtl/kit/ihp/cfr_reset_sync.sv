// Reset synchronizer from IHP cells, bypassed in test mode.
module cfr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic hold;

  sg13g2_dfrbpq_1 u_meta (
    .CLK     (clk),
    .D       (1'b1),
    .RESET_B (rst_n_in),
    .Q       (meta)
  );

  sg13g2_dfrbpq_1 u_hold (
    .CLK     (clk),
    .D       (meta),
    .RESET_B (rst_n_in),
    .Q       (hold)
  );

  // A kit mux, so that synthesis keeps the bypass as one named cell
  sg13g2_mux2_1 u_bypass (
    .A0 (hold),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
