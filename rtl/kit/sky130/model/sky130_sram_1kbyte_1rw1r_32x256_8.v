// Simulation model only, with the pins and cycle behaviour of the 256x32 sky130 macro.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [7:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [7:0]  addr1,
  output reg  [31:0] dout1
);

  reg [31:0] memory [0:255];

  reg        select0;
  reg        write0;
  reg [3:0]  mask0;
  reg [7:0]  address0;
  reg [31:0] data0;
  reg        select1;
  reg [7:0]  address1;

  // INPUT LATCHES
  always @(posedge clk0) begin
    select0  <= ~csb0;
    write0   <= ~web0;
    mask0    <= wmask0;
    address0 <= addr0;
    data0    <= din0;
  end

  always @(posedge clk1) begin
    select1  <= ~csb1;
    address1 <= addr1;
  end

  // ACCESS AT THE FALLING EDGE
  // A port 1 read of the word that port 0 writes at the same edge returns the
  // old word here; the macro does not define it.
  always @(negedge clk1) begin
    if (select1)
      dout1 <= memory[address1];
  end

  always @(negedge clk0) begin
    if (select0 && !write0)
      dout0 <= memory[address0];
    if (select0 && write0) begin
      if (mask0[0])
        memory[address0][7:0] <= data0[7:0];
      if (mask0[1])
        memory[address0][15:8] <= data0[15:8];
      if (mask0[2])
        memory[address0][23:16] <= data0[23:16];
      if (mask0[3])
        memory[address0][31:24] <= data0[31:24];
    end
  end

endmodule
