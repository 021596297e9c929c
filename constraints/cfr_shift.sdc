# CLOCKS
# Scan shift runs both clocks at 25 MHz.
set shift_period 40.0
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.28 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST MODE
# test_mode is high through a whole scan test, so the reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]

# KIT, DERATES AND PORT LOADS
source [file join [file dirname [info script]] cfr_common.sdc]

# PORT BUDGETS
# Every port has 10 ns each way, against the clock of the logic behind it. Chain 8 and the register port are on
# reg_clk, all else on core_clk.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set reg_edge [at_mean_arrival reg_clk]
set shift_budget 10.0

set core_inputs [get_ports {in_data[*] in_valid[*] in_phase[*] cap_in_data[*] cap_in_valid cap_in_frame
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_edge -max $shift_budget $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set core_outputs [get_ports {out_data[*] out_valid[*] out_phase[*] cap_out_data[*] cap_out_valid cap_out_frame
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                             scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_edge -max $shift_budget $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[8]}]
set_input_delay {*}$reg_edge -max $shift_budget $register_inputs
set_input_delay {*}$reg_edge -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[8]}]
set_output_delay {*}$reg_edge -max $shift_budget $register_outputs
set_output_delay {*}$reg_edge -min 0.0 $register_outputs

# scan_en falls before each capture edge and rises again for the unload, so it is timed against the registers and
# clock gates of both clocks. The functional paths that the capture edge takes are timed at the shift period with it.
set test_controls [get_ports {test_mode scan_en}]
set_input_delay {*}$core_edge -max $shift_budget $test_controls
set_input_delay {*}$core_edge -min 0.0 $test_controls
set_input_delay {*}$reg_edge -max $shift_budget -add_delay $test_controls
set_input_delay {*}$reg_edge -min 0.0 -add_delay $test_controls
# Each budget counts from its own clock's mean arrival, where the chip aligns both clocks in shift, so the two delays
# are one change of scan_en, and each register is timed against the delay of its own clock above. Against the other
# clock's delay the timer would compare that clock's mean latency with this clock's tree, which no tester edge has,
# so those paths keep only the shift period as their bound.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks core_clk] \
    $shift_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks reg_clk] \
    $shift_period
# Hold of these paths is checked against the register's own clock above.
set_false_path -hold -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks reg_clk]

# CROSSINGS
# Chains never mix the clocks, so a path between them is a functional crossing, synchronized as in the functional
# mode. It keeps the functional bound of one period of the capturing clock.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk] 9.3006
# Hold has no meaning on a synchronized crossing, and the bound above stays.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The register port's holding registers are used by the core side from the second core_clk edge after it samples
# the request flag, as in the functional mode, so they keep two functional core_clk periods.
set_max_delay -ignore_clock_latency -from [get_cells {u_registers.u_port.hold_*}] -to [get_clocks core_clk] 18.6012
# Responses cross back into reg_clk the same way, bounded to one functional reg_clk period.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk] 20.0
# Hold has no meaning on a synchronized crossing, and the bound above stays.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# RESETS
# With the synchronizers bypassed, each reset reaches its flops straight from the port. The tester sets it before
# the shift and holds it high through it, so its paths are bounded to one shift period.
set reset_inputs [get_ports {core_rst_n reg_rst_n}]
set_max_delay -ignore_clock_latency -from $reset_inputs $shift_period
# Removal has no meaning while the reset is held through the shift, and the bound above stays.
set_false_path -hold -from $reset_inputs
