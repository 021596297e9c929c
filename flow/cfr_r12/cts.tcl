set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/cfr_r12/settings.tcl
set stage_input $::env(BUILD_DIR)/place.odb
set timing_corners $repair_corners
source $flow_dir/lib/setup.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/cfr_r12/clock.tcl
set reports $::env(BUILD_DIR)/reports
set cells [logic_cells $block]

# REGIONS
set_clock_regions $block
write_clock_regions $::env(BUILD_DIR)/clock_regions.txt

# CLOCK GATES
# Each clock gate moves to the centre of the registers that it gates, and the legalizer finds its site.
set trunk_end [trunk_end_net $block]
set gates {}
foreach inst [$block getInsts] {
    if {[is_clock_gate $inst]} {
        lappend gates $inst
        set points [lmap load [net_loads [[$inst findITerm GCLK] getNet]] {iterm_center $load}]
        move_clock_cell $inst {*}[center_of $points]
    }
}
puts "cts: [llength $gates] clock gates moved to the centres of their registers"
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement

# CLOCK TREES
# The tree builder works below the trunk, through the clock gates, with the SRAM clock pins as sinks of the
# core_clk tree. The trunk's buffers and nets stay as they are.
set_dont_touch [get_cells [planned_clock_cells $block]]
set_dont_touch [get_nets [trunk_nets $block]]
if {[llength $clock_tree_options] == 0} {
    set_max_transition -clock_path $clock_slew_aim [all_clocks]
}
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options
set_propagated_clock [all_clocks]
set cells [report_growth $block cts "the clock trees" $cells]

# BALANCE
# The tree builder balances gated branches against free ones only coarsely. Each gated branch is balanced here on
# its measured mean arrival at the slow corner without derates, against the free registers of its floorplan
# region: one that is early gets a delay buffer in front of its gate, and one that is late takes its clock one
# level further up.
balance_clock_tree $block $gates $balance_rounds
set cells [report_growth $block cts "clock balancing" $cells]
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
set clock_report $reports/cts_clocks.rpt
report_cts -out_file $clock_report
report_clock_skew >> $clock_report
report_clock_pins cts $clock_report $clock_slew_limit
report_corner_timing cts $reports/cts_timing.rpt
write_db $::env(BUILD_DIR)/cts.odb
puts "cts: [expr {[clock seconds] - $stage_start}] s"
