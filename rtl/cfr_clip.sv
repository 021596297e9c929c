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

  // A name ending in _at with a number k (sample_at[4], magnitude_at7) holds sample n at edge n+k. The input is
  // at n+1 and the output at n+14.

  // VALID AND PHASE
  logic valid_at [2:13];
  logic phase_at [2:13];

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
  // The enable and threshold are sampled once, at n+2, and travel with the sample.
  logic [31:0] sample_at [2:12];
  logic [15:0] threshold_at [2:9];
  logic enable_at [2:7];

  always_ff @(posedge clk) begin
    sample_at[2] <= sample_in;
    threshold_at[2] <= threshold;
    for (int k = 3; k <= 12; k++) begin
      sample_at[k] <= sample_at[k-1];
    end
    for (int k = 3; k <= 9; k++) begin
      threshold_at[k] <= threshold_at[k-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 2; k <= 7; k++) begin
        enable_at[k] <= 1'b0;
      end
    end else begin
      enable_at[2] <= enable;
      for (int k = 3; k <= 7; k++) begin
        enable_at[k] <= enable_at[k-1];
      end
    end
  end

  // MAGNITUDE AND DECISION
  // The magnitude is taken as late as the gain allows, to shorten its own delay to the output. An invalid sample
  // is already zero, so its magnitude is zero and it is never clipped.
  logic [31:0] magnitude_at7;
  logic [31:0] threshold_square_at7;
  logic [31:0] magnitude_at [8:13];
  logic clip_at [8:11];

  cfr_magnitude #(
    .LATENCY(3)
  ) u_magnitude (
    .clk      (clk),
    .sample   (sample_at[4]),
    .magnitude(magnitude_at7)
  );

  cfr_square_sum #(
    .SIGNED (1'b0),
    .TERMS  (1),
    .LATENCY(2)
  ) u_threshold_square (
    .clk  (clk),
    .value(threshold_at[5]),
    .sum  (threshold_square_at7)
  );

  always_ff @(posedge clk) begin
    magnitude_at[8] <= magnitude_at7;
    for (int k = 9; k <= 13; k++) begin
      magnitude_at[k] <= magnitude_at[k-1];
    end
    magnitude_out <= magnitude_at[13];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 8; k <= 11; k++) begin
        clip_at[k] <= 1'b0;
      end
    end else begin
      clip_at[8] <= enable_at[7] && (magnitude_at7 > threshold_square_at7);
      for (int k = 9; k <= 11; k++) begin
        clip_at[k] <= clip_at[k-1];
      end
    end
  end

  // GAIN
  logic [15:0] root_at9;
  logic [3:0] half_at9;
  logic [3:0] half_at [10:11];
  logic [30:0] gain_product_at11;
  logic [16:0] gain_at12;

  cfr_rsqrt #(
    .LATENCY(2)
  ) u_rsqrt (
    .clk       (clk),
    .magnitude (magnitude_at7),
    .root      (root_at9),
    .half_shift(half_at9)
  );

  // The shift below reads product bits 30 to 0 only.
  cfr_product_sum #(
    .A_WIDTH  (16),
    .B_WIDTH  (16),
    .A_SIGNED (1'b0),
    .B_SIGNED (1'b0),
    .SUM_WIDTH(31),
    .LATENCY  (2)
  ) u_gain (
    .clk(clk),
    .a  (threshold_at[9]),
    .b  (root_at9),
    .sum(gain_product_at11)
  );

  always_ff @(posedge clk) begin
    half_at[10] <= half_at9;
    half_at[11] <= half_at[10];
  end

  // A sample that is not clipped is scaled by exactly 1.0 (65536), which returns it unchanged after rounding.
  // A right shift by 15 - s/2 is a shift by the complement of s/2.
  always_ff @(posedge clk) begin
    if (clip_at[11]) begin
      gain_at12 <= {1'b0, 16'(gain_product_at11 >> ~half_at[11])};
    end else begin
      gain_at12 <= 17'h10000;
    end
  end

  // SCALE AND ROUND
  // The rounding constant goes into the final adder of each product. The gain never exceeds 1.0, so the result
  // fits 16 bits.
  for (genvar c = 0; c < 2; c++) begin : gen_component
    cfr_product_sum #(
      .A_WIDTH  (16),
      .B_WIDTH  (17),
      .A_SIGNED (1'b1),
      .B_SIGNED (1'b0),
      .SUM_WIDTH(32),
      .ADDEND   (32'h8000),
      .DROP     (16),
      .LATENCY  (2)
    ) u_scale (
      .clk(clk),
      .a  (sample_at[12][16*c+:16]),
      .b  (gain_at12),
      .sum(sample_out[16*c+:16])
    );
  end

endmodule
