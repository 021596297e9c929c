// Three-register pass-through of the observation capture bus.
module cfr_capture_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] data_in,
  input  logic         valid_in,
  input  logic         frame_in,
  output logic [127:0] data_out,
  output logic         valid_out,
  output logic         frame_out
);

  // The three stages are placed near the south edge, at mid height and near
  // the north edge, so each hop is about a third of the block's height.
  logic [127:0] south_data;
  logic [127:0] middle_data;
  logic [127:0] north_data;
  logic         south_valid;
  logic         middle_valid;
  logic         north_valid;
  logic         south_frame;
  logic         middle_frame;
  logic         north_frame;

  // DATA
  always_ff @(posedge clk) begin
    south_data <= data_in;
    middle_data <= south_data;
    north_data <= middle_data;
  end

  // VALID AND FRAME
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      south_valid <= 1'b0;
      middle_valid <= 1'b0;
      north_valid <= 1'b0;
      south_frame <= 1'b0;
      middle_frame <= 1'b0;
      north_frame <= 1'b0;
    end else begin
      south_valid <= valid_in;
      middle_valid <= south_valid;
      north_valid <= middle_valid;
      south_frame <= frame_in;
      middle_frame <= south_frame;
      north_frame <= middle_frame;
    end
  end

  assign data_out = north_data;
  assign valid_out = north_valid;
  assign frame_out = north_frame;

endmodule
