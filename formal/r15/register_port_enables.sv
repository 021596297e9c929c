// Register-port clock gates against their planned enables, with scan_en taken where it enters the registers.
bind cfr_registers gate_check u_hold_gate_check (
  .clk              (reg_clk),
  .scan_en          (scan_en),
  .planned_enable   (u_port.accept),
  .gate_clk         (u_port.u_hold_gate.clk),
  .gate_enable      (u_port.u_hold_gate.enable),
  .gate_test_enable (u_port.u_hold_gate.test_enable)
);

bind cfr_registers gate_check u_rdata_gate_check (
  .clk              (reg_clk),
  .scan_en          (scan_en),
  .planned_enable   (u_port.respond),
  .gate_clk         (u_port.u_rdata_gate.clk),
  .gate_enable      (u_port.u_rdata_gate.enable),
  .gate_test_enable (u_port.u_rdata_gate.test_enable)
);
