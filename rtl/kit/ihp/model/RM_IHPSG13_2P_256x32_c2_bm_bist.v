// Simulation model only, with the pins and cycle behaviour of the 256x32 IHP two-port macro.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output reg  [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output reg  [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  reg [31:0] memory [0:255];

  // Only the functional ports are modelled. A port whose BIST_EN is high
  // does nothing, as in the macro's operation table.
  wire access_a = A_MEN && !A_BIST_EN;
  wire access_b = B_MEN && !B_BIST_EN;

  // PORT A
  always @(posedge A_CLK) begin
    if (access_a && A_WEN)
      memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
    if (access_a && A_REN && A_WEN)
      A_DOUT <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
    else if (access_a && A_REN)
      A_DOUT <= memory[A_ADDR];
  end

  // PORT B
  always @(posedge B_CLK) begin
    if (access_b && B_WEN)
      memory[B_ADDR] <= (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);
    if (access_b && B_REN && B_WEN)
      B_DOUT <= (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);
    else if (access_b && B_REN)
      B_DOUT <= memory[B_ADDR];
  end

endmodule
