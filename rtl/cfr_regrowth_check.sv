// Flags valid stage outputs still above the stage threshold, per antenna.
module cfr_regrowth_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] sample,
  input  logic        valid,
  input  logic        phase,
  input  logic [31:0] threshold_square,    // three cycles after sample
  output logic [1:0]  regrowth
);

  logic [31:0] magnitude;

  cfr_magnitude #(
    .LATENCY (3)
  ) u_magnitude (
    .clk       (clk),
    .sample    (sample),
    .magnitude (magnitude)
  );

  logic [1:0] antenna;
  logic [1:0] antenna_delayed;

  assign antenna = {valid & phase, valid & ~phase};

  cfr_delay #(
    .WIDTH (2),
    .DEPTH (4),
    .RESET (1'b1)
  ) u_antenna_delay (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (antenna),
    .data_out (antenna_delayed)
  );

  // The comparison takes two cycles, halves first.
  logic high_greater;
  logic high_equal;
  logic low_greater;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_greater <= 1'b0;
      high_equal <= 1'b0;
      low_greater <= 1'b0;
      regrowth <= 2'b00;
    end else begin
      high_greater <= magnitude[31:16] > threshold_square[31:16];
      high_equal <= magnitude[31:16] == threshold_square[31:16];
      low_greater <= magnitude[15:0] > threshold_square[15:0];
      regrowth <= (high_greater | (high_equal & low_greater)) ? antenna_delayed : 2'b00;
    end
  end

endmodule
