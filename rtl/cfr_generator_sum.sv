// Sum of the generator contributions, each masked by its generator's valid bit.
module cfr_generator_sum #(
  parameter int GENERATORS = 3
) (
  input  logic                     clk,
  input  logic [GENERATORS*32-1:0] contribution,
  input  logic [GENERATORS-1:0]    contribution_valid,
  output logic [17:0]              sum_i,
  output logic [17:0]              sum_q
);

  logic [17:0] total_i;
  logic [17:0] total_q;

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int g = 0; g < GENERATORS; g++) begin
      if (contribution_valid[g]) begin
        total_i = total_i + 18'(signed'(contribution[g*32+16+:16]));
        total_q = total_q + 18'(signed'(contribution[g*32+:16]));
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_i <= total_i;
    sum_q <= total_q;
  end

endmodule
