// Local maximum of one antenna's samples above the stage threshold.
module cfr_peak_detector #(
  parameter bit USE_LOCAL_MAGNITUDE = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] sample,
  input  logic [31:0] local_magnitude,
  input  logic        valid_delayed,       // valid three cycles after sample
  input  logic [31:0] threshold_square,    // one cycle after valid_delayed
  output logic [31:0] magnitude,
  output logic        peak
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
  logic [31:0] own_magnitude;
  logic [31:0] compared;

  assign own_magnitude = valid_delayed ? magnitude : 32'd0;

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
    assign compared = own_magnitude;
  end

  // NEIGHBOUR COMPARISON
  // The previous sample of the antenna is two registers behind, the next one arrives two cycles later.

  logic [31:0] compared_1;
  logic [31:0] compared_2;
  logic [31:0] own_magnitude_1;

  always_ff @(posedge clk) begin
    compared_1 <= compared;
    compared_2 <= compared_1;
    own_magnitude_1 <= own_magnitude;
  end

  logic above;
  logic rising_1;
  logic rising_2;
  logic peak_found;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above <= 1'b0;
      rising_1 <= 1'b0;
      rising_2 <= 1'b0;
      peak_found <= 1'b0;
      peak <= 1'b0;
    end else begin
      above <= own_magnitude_1 > threshold_square;
      rising_1 <= compared > compared_2;
      rising_2 <= rising_1;
      peak_found <= above & rising_2 & (compared_2 >= compared);
      peak <= peak_found;
    end
  end

endmodule
