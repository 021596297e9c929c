set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/cfr/settings.tcl
set stage_input $::env(BUILD_DIR)/place.odb
set timing_corners $repair_corners
source $flow_dir/lib/setup.tcl
source $flow_dir/lib/report.tcl

# CLOCK TREES
# One run builds both trees, through the clock gates, with the SRAM clock pins as sinks of the core_clk tree, so
# they are balanced against the registers at their read data. Without a slew option of the tool's own, the aim
# becomes a limit on every net of the tree.
if {[llength $clock_tree_options] == 0} {
    set_max_transition -clock_path $clock_slew_aim [all_clocks]
}
estimate_parasitics -placement
set cells [logic_cells $block]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options
set_propagated_clock [all_clocks]
set cells [report_growth $block cts "the clock trees" $cells]
foreach clock {core_clk reg_clk} {
    report_clock_structure $block cts $clock $clock_gate_pattern
}

# PORT BUDGETS
# The port delays count from the mean arrival at the registers, which exists only now.
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
set cells [report_growth $block cts "setup repair" $cells]
repair_timing -hold -hold_margin $hold_margin
set cells [report_growth $block cts "hold repair" $cells]

# DETAILED PLACEMENT
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# RESULT
report_row_utilization $block cts
set clock_report $::env(BUILD_DIR)/reports/cts_clocks.rpt
report_cts -out_file $clock_report
report_clock_skew >> $clock_report
report_clock_pins cts $clock_report $clock_slew_limit
report_corner_timing cts $::env(BUILD_DIR)/reports/cts_timing.rpt
write_db $::env(BUILD_DIR)/cts.odb
puts "cts: [expr {[clock seconds] - $stage_start}] s"
