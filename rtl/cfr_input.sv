// Input register at the west pins and the per-lane phase check.
module cfr_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] in_data,
  input  logic [1:0]  in_valid,
  input  logic [1:0]  in_phase,
  output logic [63:0] sample_out,
  output logic [1:0]  valid_out,
  output logic [1:0]  phase_out,
  output logic [1:0]  phase_error
);

  // INPUT REGISTER
  logic [63:0] data;
  logic [1:0]  valid;
  logic [1:0]  phase;
  logic        input_started;      // input register holds a sample taken after reset
  logic        sequence_started;   // previous_phase holds such a sample's phase

  always_ff @(posedge clk) begin
    data <= in_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      phase <= '0;
      input_started <= 1'b0;
    end else begin
      valid <= in_valid;
      phase <= in_phase;
      input_started <= 1'b1;
    end
  end

  // PHASE CHECK
  // The expected phase is the inverse of the previous cycle's, valid or not, so
  // after an error the sequence restarts from the phase that broke it.
  logic [1:0] previous_phase;
  logic [1:0] keep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_phase <= '0;
      sequence_started <= 1'b0;
    end else begin
      previous_phase <= phase;
      sequence_started <= input_started;
    end
  end

  assign phase_error = {2{sequence_started}} & ~(phase ^ previous_phase);
  assign keep = valid & ~phase_error;

  // CHECKED SAMPLE
  always_ff @(posedge clk) begin
    sample_out[31:0] <= keep[0] ? data[31:0] : 32'd0;
    sample_out[63:32] <= keep[1] ? data[63:32] : 32'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_out <= '0;
      phase_out <= '0;
    end else begin
      valid_out <= keep;
      phase_out <= phase;
    end
  end

endmodule
