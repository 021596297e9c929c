// Pulse-table port gates of one stage against the selects planned for them.

bind cfr_stage gate_check u_table0_port0_gate_check (
  .clk              (clk),
  .scan_en          (scan_en),
  .planned_enable   (gen_table[0].port0_access | lane0_table_enable[0]),
  .gate_clk         (gen_table[0].u_table.u_port0_gate.clk),
  .gate_enable      (gen_table[0].u_table.u_port0_gate.enable),
  .gate_test_enable (gen_table[0].u_table.u_port0_gate.test_enable)
);

bind cfr_stage gate_check u_table0_port1_gate_check (
  .clk              (clk),
  .scan_en          (scan_en),
  .planned_enable   (lane1_table_enable[0]),
  .gate_clk         (gen_table[0].u_table.u_port1_gate.clk),
  .gate_enable      (gen_table[0].u_table.u_port1_gate.enable),
  .gate_test_enable (gen_table[0].u_table.u_port1_gate.test_enable)
);

bind cfr_stage gate_check u_table1_port0_gate_check (
  .clk              (clk),
  .scan_en          (scan_en),
  .planned_enable   (gen_table[1].port0_access | lane0_table_enable[1]),
  .gate_clk         (gen_table[1].u_table.u_port0_gate.clk),
  .gate_enable      (gen_table[1].u_table.u_port0_gate.enable),
  .gate_test_enable (gen_table[1].u_table.u_port0_gate.test_enable)
);

bind cfr_stage gate_check u_table1_port1_gate_check (
  .clk              (clk),
  .scan_en          (scan_en),
  .planned_enable   (lane1_table_enable[1]),
  .gate_clk         (gen_table[1].u_table.u_port1_gate.clk),
  .gate_enable      (gen_table[1].u_table.u_port1_gate.enable),
  .gate_test_enable (gen_table[1].u_table.u_port1_gate.test_enable)
);

bind cfr_stage gate_check u_table2_port0_gate_check (
  .clk              (clk),
  .scan_en          (scan_en),
  .planned_enable   (gen_table[2].port0_access | lane0_table_enable[2]),
  .gate_clk         (gen_table[2].u_table.u_port0_gate.clk),
  .gate_enable      (gen_table[2].u_table.u_port0_gate.enable),
  .gate_test_enable (gen_table[2].u_table.u_port0_gate.test_enable)
);

bind cfr_stage gate_check u_table2_port1_gate_check (
  .clk              (clk),
  .scan_en          (scan_en),
  .planned_enable   (lane1_table_enable[2]),
  .gate_clk         (gen_table[2].u_table.u_port1_gate.clk),
  .gate_enable      (gen_table[2].u_table.u_port1_gate.enable),
  .gate_test_enable (gen_table[2].u_table.u_port1_gate.test_enable)
);
