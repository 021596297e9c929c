// Pipelined multiplier giving the exact full product.
module cfr_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter bit A_SIGNED = 1'b1,
  parameter bit B_SIGNED = 1'b1,
  parameter int LATENCY = 2
) (
  input  logic                         clk,
  input  logic [A_WIDTH-1:0]           a,
  input  logic [B_WIDTH-1:0]           b,
  output logic [A_WIDTH+B_WIDTH-1:0]   product
);

  cfr_product_sum #(
    .A_WIDTH  (A_WIDTH),
    .B_WIDTH  (B_WIDTH),
    .A_SIGNED (A_SIGNED),
    .B_SIGNED (B_SIGNED),
    .TERMS    (1),
    .SUM_WIDTH(A_WIDTH + B_WIDTH),
    .LATENCY  (LATENCY)
  ) u_product (
    .clk(clk),
    .a  (a),
    .b  (b),
    .sum(product)
  );

endmodule
