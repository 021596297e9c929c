// Output register at the east pins.
module cfr_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] sample_in,
  input  logic [1:0]  valid_in,
  input  logic [1:0]  phase_in,
  output logic [63:0] out_data,
  output logic [1:0]  out_valid,
  output logic [1:0]  out_phase
);

  // The data bits are reset too, because the pins must be low while the core
  // domain is in reset and the stage outputs are zero only one edge later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      out_valid <= '0;
      out_phase <= '0;
    end else begin
      out_data <= sample_in;
      out_valid <= valid_in;
      out_phase <= phase_in;
    end
  end

endmodule
