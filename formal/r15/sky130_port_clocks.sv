// Port gates of the sky130 pulse-table wrapper against the macro's selects and clocks.
bind cfr_sram_256x32 port_check u_port0_check (
  .select      (~u_macro.csb0),
  .gate_enable (u_port0_gate.enable),
  .port_clk    (u_macro.clk0),
  .gated_clk   (u_port0_gate.gated_clk)
);

bind cfr_sram_256x32 port_check u_port1_check (
  .select      (~u_macro.csb1),
  .gate_enable (u_port1_gate.enable),
  .port_clk    (u_macro.clk1),
  .gated_clk   (u_port1_gate.gated_clk)
);
