// A clock gate takes the free clock, scan_en as its test enable and exactly its planned enable.
module gate_check (
  input logic clk,
  input logic scan_en,
  input logic planned_enable,
  input logic gate_clk,
  input logic gate_enable,
  input logic gate_test_enable
);

  always_comb begin
    assert (gate_enable == planned_enable);
    assert (gate_test_enable == scan_en);
    assert (gate_clk == clk);
  end

endmodule
