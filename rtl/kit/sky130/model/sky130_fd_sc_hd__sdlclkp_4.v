// Simulation model only of the sky130 scan clock gate.
module sky130_fd_sc_hd__sdlclkp_4 (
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
