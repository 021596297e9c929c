// Register-port read data against the response that is to gate its clock.
bind cfr_register_port group_hold_check #(
  .WIDTH (32)
) u_read_data_gate_check (
  .clk            (clk),
  .enable         (respond),
  .reset_inactive (rst_n),  // the reset clears the group whatever the clock does, so it is held inactive
  .group          (reg_rdata)
);
