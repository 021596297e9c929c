// Simulation model only of the IHP scan clock gate.
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_latch;

  // LATCH OPEN WHILE CLK LOW
  always @(CLK or GATE or SCE) begin
    if (!CLK)
      enable_latch <= GATE | SCE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
