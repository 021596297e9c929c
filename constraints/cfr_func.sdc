# CLOCKS
set core_period 9.3006
set reg_period 20.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.28 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST MODE
# test_mode is low in functional operation
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds scan_en low. The layout flow sets CFR_SCAN_FREE to leave it free, so that one mode also
# repairs hold on the shift paths.
if {![info exists ::env(CFR_SCAN_FREE)]} {
    # scan_en is low in functional operation
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Layout only: scan_en changes only in a scan test, and the shift mode times its paths at 40 ns, so its setup
    # paths at the functional period would only draw buffers.
    set_false_path -setup -from [get_ports scan_en]
}

# KIT, DERATES AND PORT LOADS
source [file join [file dirname [info script]] cfr_common.sdc]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set reg_edge [at_mean_arrival reg_clk]

# west samples in, east samples out
set sample_inputs [get_ports {in_data[*] in_valid[*] in_phase[*]}]
set_input_delay {*}$core_edge -max 3.7 $sample_inputs
set_input_delay {*}$core_edge -min 0.0 $sample_inputs
set sample_outputs [get_ports {out_data[*] out_valid[*] out_phase[*]}]
set_output_delay {*}$core_edge -max 4.2 $sample_outputs
set_output_delay {*}$core_edge -min 0.0 $sample_outputs

# capture bus
set capture_inputs [get_ports {cap_in_data[*] cap_in_valid cap_in_frame}]
set_input_delay {*}$core_edge -max 4.6 $capture_inputs
set_input_delay {*}$core_edge -min 0.0 $capture_inputs
set capture_outputs [get_ports {cap_out_data[*] cap_out_valid cap_out_frame}]
set_output_delay {*}$core_edge -max 4.6 $capture_outputs
set_output_delay {*}$core_edge -min 0.0 $capture_outputs

# register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_edge -max 10.0 $register_inputs
set_input_delay {*}$reg_edge -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_edge -max 10.0 $register_outputs
set_output_delay {*}$reg_edge -min 0.0 $register_outputs

# test ports
# Shift mode gives them 10 ns of its 40 ns period. Here they get the same share of each clock, which also times the
# shift paths where the flow leaves scan_en free.
set test_share 0.25
set core_test [expr {$test_share * $core_period}]
set reg_test [expr {$test_share * $reg_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                            scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_edge -max $core_test $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_input_delay {*}$reg_edge -max $reg_test [get_ports {scan_in[8]}]
set_input_delay {*}$reg_edge -min 0.0 [get_ports {scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                             scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_edge -max $core_test $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_output_delay {*}$reg_edge -max $reg_test [get_ports {scan_out[8]}]
set_output_delay {*}$reg_edge -min 0.0 [get_ports {scan_out[8]}]
set test_controls [get_ports {test_mode scan_en}]
set_input_delay {*}$core_edge -max $core_test $test_controls
set_input_delay {*}$core_edge -min 0.0 $test_controls

# CROSSINGS
# Register port requests cross into core_clk through a two-flop synchronizer that qualifies the held address and
# data, so these paths need only a bound of one core_clk period on their skew.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk] $core_period
# Hold has no meaning on a synchronized crossing, and the bound above stays.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The holding registers change only when an access is accepted, at the reg_clk edge that also raises the request
# flag, and the core side uses them from the second core_clk edge after it first samples that flag. Their paths
# therefore get two core_clk periods.
set_max_delay -ignore_clock_latency -from [get_cells {u_registers.u_port.hold_*}] -to [get_clocks core_clk] \
    [expr {2 * $core_period}]
# Responses cross back into reg_clk the same way, bounded to one reg_clk period.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk] $reg_period
# Hold has no meaning on a synchronized crossing, and the bound above stays.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# RESETS
# Both resets are asserted asynchronously and released through a synchronizer in each domain. Their paths are bounded
# to one core_clk period, the shorter of the two clocks.
set reset_inputs [get_ports {core_rst_n reg_rst_n}]
set_max_delay -ignore_clock_latency -from $reset_inputs $core_period
# Removal has no meaning on an input that is released through a synchronizer, and the bound above stays.
set_false_path -hold -from $reset_inputs
