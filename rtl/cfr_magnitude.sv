// Squared magnitude I*I + Q*Q of a complex sample.
module cfr_magnitude #(
  parameter int LATENCY = 3
) (
  input  logic          clk,
  input  logic [31:0]   sample,
  output logic [31:0]   magnitude
);

  // The sum is at most 2**31, so 32 bits hold it unsigned.
  cfr_square_sum #(
    .SIGNED (1'b1),
    .TERMS  (2),
    .LATENCY(LATENCY)
  ) u_squares (
    .clk  (clk),
    .value(sample),
    .sum  (magnitude)
  );

endmodule
