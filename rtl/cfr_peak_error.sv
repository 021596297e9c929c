// Complex error of a qualified peak against its stage threshold and gain.
module cfr_peak_error (
  input  logic          clk,
  input  logic [31:0]   sample,
  input  logic [31:0]   magnitude,
  input  logic [15:0]   threshold,
  input  logic [15:0]   gain,
  output logic [31:0]   error
);

  localparam int LATENCY = 10;

  // A name ending in _at with a number k (sample_at[7], root_at2) holds the value for the sample that was on the
  // inputs k cycles earlier.

  // RECIPROCAL MAGNITUDE AND TARGET
  logic [15:0] root_at2;
  logic [3:0] half_at2;
  logic [15:0] target_at [1:2];

  cfr_rsqrt #(
    .LATENCY(2)
  ) u_rsqrt (
    .clk       (clk),
    .magnitude (magnitude),
    .root      (root_at2),
    .half_shift(half_at2)
  );

  // The target keeps three LSB below the threshold for the rounding of the pulse and the subtraction.
  always_ff @(posedge clk) begin
    target_at[1] <= (threshold >= 16'd3) ? threshold - 16'd3 : 16'd0;
    target_at[2] <= target_at[1];
  end

  // FRACTION OF THE MAGNITUDE TO REMOVE
  logic [30:0] fraction_product_at4;
  logic [3:0] half_at [3:4];
  logic [15:0] fraction_at4;
  logic [16:0] remainder_at5;

  // The shift below reads product bits 30 to 0 only.
  cfr_product_sum #(
    .A_WIDTH  (16),
    .B_WIDTH  (16),
    .A_SIGNED (1'b0),
    .B_SIGNED (1'b0),
    .SUM_WIDTH(31),
    .LATENCY  (2)
  ) u_fraction (
    .clk(clk),
    .a  (target_at[2]),
    .b  (root_at2),
    .sum(fraction_product_at4)
  );

  always_ff @(posedge clk) begin
    half_at[3] <= half_at2;
    half_at[4] <= half_at[3];
  end

  // A right shift by 15 - s/2 is a shift by the complement of s/2. A peak is above its target, so the fraction
  // stays below 65536 and the remainder is 1 to 65536.
  assign fraction_at4 = 16'(fraction_product_at4 >> ~half_at[4]);

  always_ff @(posedge clk) begin
    remainder_at5 <= 17'h10000 - {1'b0, fraction_at4};
  end

  // SCALE BY THE STAGE GAIN
  logic [15:0] gain_at [1:5];
  logic [17:0] scale_at7;

  always_ff @(posedge clk) begin
    gain_at[1] <= gain;
    for (int k = 2; k <= 5; k++) begin
      gain_at[k] <= gain_at[k-1];
    end
  end

  cfr_product_sum #(
    .A_WIDTH  (17),
    .B_WIDTH  (16),
    .A_SIGNED (1'b0),
    .B_SIGNED (1'b0),
    .SUM_WIDTH(33),
    .DROP     (15),
    .LATENCY  (2)
  ) u_scale (
    .clk(clk),
    .a  (remainder_at5),
    .b  (gain_at[5]),
    .sum(scale_at7)
  );

  // ERROR
  // The rounding constant goes into the final adder of each product.
  logic [31:0] sample_at [1:7];
  logic [17:0] rounded_at9 [2];

  always_ff @(posedge clk) begin
    sample_at[1] <= sample;
    for (int k = 2; k <= 7; k++) begin
      sample_at[k] <= sample_at[k-1];
    end
  end

  for (genvar c = 0; c < 2; c++) begin : gen_component
    cfr_product_sum #(
      .A_WIDTH  (16),
      .B_WIDTH  (18),
      .A_SIGNED (1'b1),
      .B_SIGNED (1'b0),
      .SUM_WIDTH(34),
      .ADDEND   (34'h8000),
      .DROP     (16),
      .LATENCY  (2)
    ) u_error (
      .clk(clk),
      .a  (sample_at[7][16*c+:16]),
      .b  (scale_at7),
      .sum(rounded_at9[c])
    );
  end

  // SATURATE
  function automatic logic [15:0] saturate(input logic [17:0] value);
    if (!value[17] && value[16:15] != 2'b00) begin
      return 16'h7FFF;
    end
    if (value[17] && value[16:15] != 2'b11) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    error <= {saturate(rounded_at9[1]), saturate(rounded_at9[0])};
  end

endmodule
