// Local maximum of one antenna's samples above the stage threshold.
module cfr_peak_detector #(
  parameter bit USE_LOCAL_MAGNITUDE = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] sample,
  input  logic [31:0] local_magnitude,
  input  logic        valid_delayed,       // valid three cycles after sample
  input  logic [31:0] threshold_square,    // aligned with valid_delayed
  output logic [31:0] magnitude,
  output logic        peak                 // seven cycles after sample, from registers
);

  // SQUARED MAGNITUDE

  cfr_magnitude #(
    .LATENCY (3)
  ) u_magnitude (
    .clk       (clk),
    .sample    (sample),
    .magnitude (magnitude)
  );

  // An invalid sample counts as zero, also as a neighbour.
  logic [31:0] compared;

  if (USE_LOCAL_MAGNITUDE) begin : gen_local
    logic [31:0] local_delayed;

    cfr_delay #(
      .WIDTH (32),
      .DEPTH (3),
      .RESET (1'b0)
    ) u_local_delay (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  (local_magnitude),
      .data_out (local_delayed)
    );

    assign compared = valid_delayed ? local_delayed : 32'd0;
  end else begin : gen_own
    assign compared = valid_delayed ? magnitude : 32'd0;
  end

  logic [31:0] compared_1;
  logic [31:0] compared_2;

  always_ff @(posedge clk) begin
    compared_1 <= compared;
    compared_2 <= compared_1;
  end

  // COMPARISONS
  // Each 32-bit comparison takes two cycles, halves first. A sample rises above the previous one of its
  // antenna, two registers behind, and it is a maximum when the next one of its antenna does not rise above
  // it in turn, which is known two cycles after its own rise.
  logic       above_high_greater;
  logic       above_high_equal;
  logic       above_low_greater;
  logic       above_valid;
  logic       rising_high_greater;
  logic       rising_high_equal;
  logic       rising_low_greater;
  logic [2:0] above;                       // two to four cycles after valid_delayed
  logic [2:0] rising;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_high_greater <= 1'b0;
      above_high_equal <= 1'b0;
      above_low_greater <= 1'b0;
      above_valid <= 1'b0;
      rising_high_greater <= 1'b0;
      rising_high_equal <= 1'b0;
      rising_low_greater <= 1'b0;
      above <= '0;
      rising <= '0;
    end else begin
      above_high_greater <= magnitude[31:16] > threshold_square[31:16];
      above_high_equal <= magnitude[31:16] == threshold_square[31:16];
      above_low_greater <= magnitude[15:0] > threshold_square[15:0];
      above_valid <= valid_delayed;
      rising_high_greater <= compared[31:16] > compared_2[31:16];
      rising_high_equal <= compared[31:16] == compared_2[31:16];
      rising_low_greater <= compared[15:0] > compared_2[15:0];
      above <= {above[1:0], above_valid & (above_high_greater | (above_high_equal & above_low_greater))};
      rising <= {rising[1:0], rising_high_greater | (rising_high_equal & rising_low_greater)};
    end
  end

  assign peak = above[2] & rising[2] & ~rising[0];

endmodule
