// Delayed sample less the generator sum, saturated and zeroed while invalid.
module cfr_subtractor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] sample,
  input  logic        valid,
  input  logic        phase,
  input  logic [17:0] sum_i,
  input  logic [17:0] sum_q,
  output logic [31:0] sample_out,
  output logic        valid_out,
  output logic        phase_out
);

  // DIFFERENCE
  // A register ahead of the saturation keeps the subtraction in a cycle of its own.
  logic [18:0] difference_i;
  logic [18:0] difference_q;
  logic        valid_difference;
  logic        phase_difference;

  always_ff @(posedge clk) begin
    difference_i <= 19'(signed'(sample[31:16])) - 19'(signed'(sum_i));
    difference_q <= 19'(signed'(sample[15:0])) - 19'(signed'(sum_q));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_difference <= 1'b0;
      phase_difference <= 1'b0;
    end else begin
      valid_difference <= valid;
      phase_difference <= phase;
    end
  end

  // SATURATION

  function automatic logic [15:0] saturate(input logic [18:0] value);
    if (value[18:15] == 4'b0000 || value[18:15] == 4'b1111) begin
      return value[15:0];
    end
    return value[18] ? 16'h8000 : 16'h7FFF;
  endfunction

  always_ff @(posedge clk) begin
    if (valid_difference) begin
      sample_out <= {saturate(difference_i), saturate(difference_q)};
    end else begin
      sample_out <= 32'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
      phase_out <= 1'b0;
    end else begin
      valid_out <= valid_difference;
      phase_out <= valid_difference & phase_difference;
    end
  end

endmodule
