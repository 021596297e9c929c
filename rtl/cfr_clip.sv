// Polar hard clip of one lane to the clip threshold.
module cfr_clip (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          enable,
  input  logic [15:0]   threshold,
  input  logic [31:0]   sample_in,
  input  logic          valid_in,
  input  logic          phase_in,
  output logic [31:0]   sample_out,
  output logic          valid_out,
  output logic          phase_out,
  output logic [31:0]   magnitude_out
);

  // A name ending in _at with a number k (sample_at[4], magnitude_at5) holds sample n at edge n+k. The input is
  // at n+1 and the output at n+14.

  // VALID AND PHASE
  logic [13:2] valid_at;
  logic [13:2] phase_at;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 2; k <= 13; k++) begin
        valid_at[k] <= 1'b0;
        phase_at[k] <= 1'b0;
      end
      valid_out <= 1'b0;
      phase_out <= 1'b0;
    end else begin
      valid_at[2] <= valid_in;
      phase_at[2] <= phase_in;
      for (int k = 3; k <= 13; k++) begin
        valid_at[k] <= valid_at[k-1];
        phase_at[k] <= phase_at[k-1];
      end
      valid_out <= valid_at[13];
      phase_out <= phase_at[13];
    end
  end

  // SAMPLE AND SETTINGS
  // The enable and threshold are sampled once, at n+2, and travel with the sample. The last sample register holds
  // the Booth digits of I and Q for the scale.
  logic [31:0] sample_at [2:10];
  logic [47:0] sample_digits;
  logic [47:0] sample_digits_at11;
  logic [15:0] threshold_at [2:7];
  logic enable_at [2:6];

  for (genvar c = 0; c < 2; c++) begin : gen_recode
    cfr_booth_recode #(
      .WIDTH  (16),
      .SIGNED (1'b1)
    ) u_recode (
      .value  (sample_at[10][16*c+:16]),
      .digits (sample_digits[24*c+:24])
    );
  end

  always_ff @(posedge clk) begin
    sample_at[2] <= sample_in;
    threshold_at[2] <= threshold;
    for (int k = 3; k <= 10; k++) begin
      sample_at[k] <= sample_at[k-1];
    end
    sample_digits_at11 <= sample_digits;
    for (int k = 3; k <= 7; k++) begin
      threshold_at[k] <= threshold_at[k-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 2; k <= 6; k++) begin
        enable_at[k] <= 1'b0;
      end
    end else begin
      enable_at[2] <= enable;
      for (int k = 3; k <= 6; k++) begin
        enable_at[k] <= enable_at[k-1];
      end
    end
  end

  // MAGNITUDE AND DECISION
  // An invalid sample is already zero, so its magnitude is zero and it is never clipped. The comparison takes two
  // cycles, halves first.
  logic [31:0] magnitude_at5;
  logic [31:0] threshold_square_at5;
  logic [31:0] magnitude_at [6:13];
  logic high_greater_at6;
  logic high_equal_at6;
  logic low_greater_at6;
  logic clip_at [7:10];

  cfr_magnitude #(
    .LATENCY(3)
  ) u_magnitude (
    .clk      (clk),
    .sample   (sample_at[2]),
    .magnitude(magnitude_at5)
  );

  cfr_square_sum #(
    .SIGNED (1'b0),
    .TERMS  (1),
    .LATENCY(2)
  ) u_threshold_square (
    .clk  (clk),
    .value(threshold_at[3]),
    .sum  (threshold_square_at5)
  );

  always_ff @(posedge clk) begin
    magnitude_at[6] <= magnitude_at5;
    for (int k = 7; k <= 13; k++) begin
      magnitude_at[k] <= magnitude_at[k-1];
    end
    magnitude_out <= magnitude_at[13];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_greater_at6 <= 1'b0;
      high_equal_at6 <= 1'b0;
      low_greater_at6 <= 1'b0;
      for (int k = 7; k <= 10; k++) begin
        clip_at[k] <= 1'b0;
      end
    end else begin
      high_greater_at6 <= magnitude_at5[31:16] > threshold_square_at5[31:16];
      high_equal_at6 <= magnitude_at5[31:16] == threshold_square_at5[31:16];
      low_greater_at6 <= magnitude_at5[15:0] > threshold_square_at5[15:0];
      clip_at[7] <= enable_at[6] && (high_greater_at6 || (high_equal_at6 && low_greater_at6));
      for (int k = 8; k <= 10; k++) begin
        clip_at[k] <= clip_at[k-1];
      end
    end
  end

  // GAIN
  logic [15:0] root_at7;
  logic [3:0] half_at7;
  logic [3:0] half_at [8:10];
  logic [30:0] gain_product_at10;
  logic [16:0] gain_at11;

  cfr_rsqrt #(
    .LATENCY(2)
  ) u_rsqrt (
    .clk       (clk),
    .magnitude (magnitude_at5),
    .root      (root_at7),
    .half_shift(half_at7)
  );

  // The shift below reads product bits 30 to 0 only.
  cfr_product_sum #(
    .A_WIDTH      (16),
    .B_WIDTH      (16),
    .A_SIGNED     (1'b0),
    .B_SIGNED     (1'b0),
    .SUM_WIDTH    (31),
    .FIRST_LEVELS (3),
    .MIDDLE_LEVELS(1),
    .LATENCY      (3)
  ) u_gain (
    .clk(clk),
    .a  (threshold_at[7]),
    .b  (root_at7),
    .sum(gain_product_at10)
  );

  always_ff @(posedge clk) begin
    half_at[8] <= half_at7;
    half_at[9] <= half_at[8];
    half_at[10] <= half_at[9];
  end

  // A sample that is not clipped is scaled by exactly 1.0 (65536), which returns it unchanged after rounding.
  // A right shift by 15 - s/2 is a shift by the complement of s/2.
  always_ff @(posedge clk) begin
    if (clip_at[10]) begin
      gain_at11 <= {1'b0, 16'(gain_product_at10 >> ~half_at[10])};
    end else begin
      gain_at11 <= 17'h10000;
    end
  end

  // SCALE AND ROUND
  // The rounding constant goes into the final adder of each product. The gain never exceeds 1.0, so the result
  // fits 16 bits.
  for (genvar c = 0; c < 2; c++) begin : gen_component
    cfr_product_sum #(
      .A_WIDTH      (17),
      .B_WIDTH      (16),
      .A_SIGNED     (1'b0),
      .B_SIGNED     (1'b1),
      .SUM_WIDTH    (32),
      .ADDEND       (32'h8000),
      .DROP         (16),
      .B_DIGITS     (1'b1),
      .FIRST_LEVELS (3),
      .MIDDLE_LEVELS(1),
      .LATENCY      (3)
    ) u_scale (
      .clk(clk),
      .a  (gain_at11),
      .b  (sample_digits_at11[24*c+:24]),
      .sum(sample_out[16*c+:16])
    );
  end

endmodule
