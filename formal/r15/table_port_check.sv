// A pulse-table port whose planned gate enable is low is deselected, and port 0 is not written.
module table_port_check #(
  parameter int GENERATORS = 3
) (
  input logic [GENERATORS-1:0] port0_enable,
  input logic [GENERATORS-1:0] port1_enable,
  input logic [GENERATORS-1:0] csb0,
  input logic [GENERATORS-1:0] web0,
  input logic [GENERATORS-1:0] csb1
);

  always_comb begin
    for (int g = 0; g < GENERATORS; g++) begin
      if (!port0_enable[g]) begin
        assert (csb0[g]);
        assert (csb0[g] | web0[g]);
      end
      if (!port1_enable[g])
        assert (csb1[g]);
    end
  end

endmodule
