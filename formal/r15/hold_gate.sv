// Holding registers of the register port against the acceptance that is to gate their clock.
bind cfr_register_port group_hold_check #(
  .WIDTH (45)
) u_hold_gate_check (
  .clk            (clk),
  .enable         (accept),
  .reset_inactive (1'b1),
  .group          ({hold_write, hold_address, hold_data})
);
