// Flags valid stage outputs still above the stage threshold, per antenna.
module cfr_regrowth_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] sample,
  input  logic        valid,
  input  logic        phase,
  input  logic [31:0] threshold_square,    // four cycles after sample
  output logic [1:0]  regrowth
);

  logic [31:0] magnitude;

  cfr_magnitude #(
    .LATENCY (4)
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      regrowth <= 2'b00;
    end else begin
      regrowth <= (magnitude > threshold_square) ? antenna_delayed : 2'b00;
    end
  end

endmodule
