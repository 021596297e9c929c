// Complex error of a qualified peak against its stage threshold and gain.
module cfr_peak_error (
  input  logic          clk,
  input  logic [31:0]   sample,
  input  logic [31:0]   magnitude,
  input  logic [15:0]   threshold,
  input  logic [15:0]   gain,
  output logic [31:0]   error
);

  localparam int LATENCY = 13;

  // A name ending in _at with a number k (sample_at[7], root_at2) holds the value for the sample that was on the
  // inputs k cycles earlier.

  // RECIPROCAL MAGNITUDE AND TARGET
  logic [15:0] root_at2;
  logic [3:0] half_at2;
  logic [15:0] target_at2;

  cfr_rsqrt #(
    .LATENCY(2)
  ) u_rsqrt (
    .clk       (clk),
    .magnitude (magnitude),
    .root      (root_at2),
    .half_shift(half_at2)
  );

  // The target keeps three LSB below the threshold for the rounding of the pulse and the subtraction. It is
  // taken a byte a cycle, and it is 0 where the threshold is below 3.
  logic [8:0] target_low_at1;                                        // borrow in bit 8
  logic [7:0] threshold_high_at1;

  always_ff @(posedge clk) begin
    target_low_at1 <= {1'b0, threshold[7:0]} - 9'd3;
    threshold_high_at1 <= threshold[15:8];
    if (target_low_at1[8] && threshold_high_at1 == 8'd0) begin
      target_at2 <= 16'd0;
    end else begin
      target_at2 <= {threshold_high_at1 - {7'd0, target_low_at1[8]}, target_low_at1[7:0]};
    end
  end

  // FRACTION OF THE MAGNITUDE TO REMOVE
  logic [30:0] fraction_product_at5;
  logic [3:0] half_at [3:5];
  logic [15:0] fraction;
  logic [26:0] remainder_digits;
  logic [24:0] remainder_at6;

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
  ) u_fraction (
    .clk(clk),
    .a  (target_at2),
    .b  (root_at2),
    .sum(fraction_product_at5)
  );

  always_ff @(posedge clk) begin
    half_at[3] <= half_at2;
    half_at[4] <= half_at[3];
    half_at[5] <= half_at[4];
  end

  // A right shift by 15 - s/2 is a shift by the complement of s/2. A peak is above its target, so the fraction
  // stays below 65536 and the remainder 65536 - f = ~f + 1 is 1 to 65536. The remainder is held as Booth digits,
  // which add the one without a carry chain. The top digit is at most 1, so only its single bit is held.
  assign fraction = 16'(fraction_product_at5 >> ~half_at[5]);

  cfr_booth_recode #(
    .WIDTH    (16),
    .SIGNED   (1'b0),
    .PLUS_ONE (1'b1)
  ) u_remainder (
    .value  (~fraction),
    .digits (remainder_digits)
  );

  always_ff @(posedge clk) begin
    remainder_at6 <= remainder_digits[24:0];
  end

  // SCALE BY THE STAGE GAIN
  logic [15:0] gain_at [1:6];
  logic [17:0] scale_at9;

  always_ff @(posedge clk) begin
    gain_at[1] <= gain;
    for (int k = 2; k <= 6; k++) begin
      gain_at[k] <= gain_at[k-1];
    end
  end

  cfr_product_sum #(
    .A_WIDTH      (16),
    .B_WIDTH      (16),
    .A_SIGNED     (1'b0),
    .B_SIGNED     (1'b0),
    .SUM_WIDTH    (33),
    .DROP         (15),
    .B_DIGITS     (1'b1),
    .FIRST_LEVELS (3),
    .MIDDLE_LEVELS(1),
    .LATENCY      (3)
  ) u_scale (
    .clk(clk),
    .a  (gain_at[6]),
    .b  ({2'b00, remainder_at6}),
    .sum(scale_at9)
  );

  // ERROR
  // The rounding constant goes into the final adder of each product. The last sample register holds the Booth
  // digits of I and Q.
  logic [31:0] sample_at [1:8];
  logic [47:0] sample_digits;
  logic [47:0] sample_digits_at9;
  logic [17:0] rounded_at12 [2];

  for (genvar c = 0; c < 2; c++) begin : gen_recode
    cfr_booth_recode #(
      .WIDTH  (16),
      .SIGNED (1'b1)
    ) u_recode (
      .value  (sample_at[8][16*c+:16]),
      .digits (sample_digits[24*c+:24])
    );
  end

  always_ff @(posedge clk) begin
    sample_at[1] <= sample;
    for (int k = 2; k <= 8; k++) begin
      sample_at[k] <= sample_at[k-1];
    end
    sample_digits_at9 <= sample_digits;
  end

  for (genvar c = 0; c < 2; c++) begin : gen_component
    cfr_product_sum #(
      .A_WIDTH      (18),
      .B_WIDTH      (16),
      .A_SIGNED     (1'b0),
      .B_SIGNED     (1'b1),
      .SUM_WIDTH    (34),
      .ADDEND       (34'h8000),
      .DROP         (16),
      .B_DIGITS     (1'b1),
      .FIRST_LEVELS (3),
      .MIDDLE_LEVELS(1),
      .LATENCY      (3)
    ) u_error (
      .clk(clk),
      .a  (scale_at9),
      .b  (sample_digits_at9[24*c+:24]),
      .sum(rounded_at12[c])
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
    error <= {saturate(rounded_at12[1]), saturate(rounded_at12[0])};
  end

endmodule
