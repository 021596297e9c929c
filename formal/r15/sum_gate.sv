// Generator sum register against its busy bits, which must fail, or against the widened enable.
bind cfr_generator_sum group_hold_check #(
  .WIDTH (36)
) u_sum_gate_check (
  .clk            (clk),
`ifdef WIDENED_ENABLE
  .enable         ((|contribution_valid) | (|sum_i) | (|sum_q)),
`else
  .enable         (|contribution_valid),
`endif
  .reset_inactive (1'b1),
  .group          ({sum_i, sum_q})
);
