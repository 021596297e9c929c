// Pulse-table ports of one stage against the selects that are to gate their clocks.
bind cfr_stage table_port_check #(
  .GENERATORS (3)
) u_table_gates_check (
  .port0_enable ({gen_table[2].port0_access | lane0_table_enable[2],
                  gen_table[1].port0_access | lane0_table_enable[1],
                  gen_table[0].port0_access | lane0_table_enable[0]}),
  .port1_enable (lane1_table_enable),
  .csb0         ({gen_table[2].u_table.u_macro.csb0, gen_table[1].u_table.u_macro.csb0,
                  gen_table[0].u_table.u_macro.csb0}),
  .web0         ({gen_table[2].u_table.u_macro.web0, gen_table[1].u_table.u_macro.web0,
                  gen_table[0].u_table.u_macro.web0}),
  .csb1         ({gen_table[2].u_table.u_macro.csb1, gen_table[1].u_table.u_macro.csb1,
                  gen_table[0].u_table.u_macro.csb1})
);
