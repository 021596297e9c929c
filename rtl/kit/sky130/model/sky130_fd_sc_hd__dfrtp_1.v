// Simulation model only of the sky130 reset flop, since the kit primitive lets flop chains race in Verilator.
module sky130_fd_sc_hd__dfrtp_1 (
  input  wire CLK,
  input  wire D,
  input  wire RESET_B,
  output reg  Q
);

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= D;
  end

endmodule
