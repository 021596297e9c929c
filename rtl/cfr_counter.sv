// Saturating 16-bit event counter, cleared by a write, on its own clock gate.
module cfr_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        increment,
  input  logic        clear,
  output logic [15:0] count
);

  logic gated_clk;

  // Open during reset as well, for a simulation whose reset makes no edge
  cfr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (increment | clear | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // A clear at the edge of an event keeps that event's count.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      count <= '0;
    else if (clear)
      count <= {15'd0, increment};
    else if (increment && count != 16'hFFFF)
      count <= count + 16'd1;
  end

endmodule
