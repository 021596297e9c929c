// Port gates of the IHP pulse-table wrapper against the macro's selects and clocks.
bind cfr_sram_256x32 port_check u_port0_check (
  .select      (u_macro.A_MEN),
  .gate_enable (u_port0_gate.enable),
  .port_clk    (u_macro.A_CLK),
  .gated_clk   (u_port0_gate.gated_clk)
);

bind cfr_sram_256x32 port_check u_port1_check (
  .select      (u_macro.B_MEN),
  .gate_enable (u_port1_gate.enable),
  .port_clk    (u_macro.B_CLK),
  .gated_clk   (u_port1_gate.gated_clk)
);
