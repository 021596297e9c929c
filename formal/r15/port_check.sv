// A macro port is selected exactly while its gate is enabled, and is clocked by that gate.
module port_check (
  input logic select,
  input logic gate_enable,
  input logic port_clk,
  input logic gated_clk
);

  always_comb begin
    assert (gate_enable == select);
    assert (port_clk == gated_clk);
  end

endmodule
