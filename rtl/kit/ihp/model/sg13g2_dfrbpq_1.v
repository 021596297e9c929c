// Simulation model only of the IHP reset flop.
module sg13g2_dfrbpq_1 (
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
