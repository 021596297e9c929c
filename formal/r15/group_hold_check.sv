// A register group keeps its value at every edge at which its planned gate enable is low.
module group_hold_check #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             enable,
  input logic             reset_inactive,
  input logic [WIDTH-1:0] group
);

  // Only the checker's own start flag has an initial value. The design's registers start free, so the one step
  // after it covers every state.
  logic             started = 1'b0;
  logic             enable_before;
  logic [WIDTH-1:0] group_before;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    enable_before <= enable;
    group_before <= group;
  end

  always_comb begin
    assume (reset_inactive);
    if (started && !enable_before)
      assert (group == group_before);
  end

endmodule
