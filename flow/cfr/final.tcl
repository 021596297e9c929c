set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/cfr/settings.tcl
set stage_input $::env(BUILD_DIR)/eco.odb
set timing_corners $report_corners
set clock_tree_built 1
source $flow_dir/lib/setup.tcl
source $flow_dir/lib/report.tcl
set reports $::env(BUILD_DIR)/reports

# VIEWS
# The netlist leaves out the cells without logic, which the equivalence check and the simulator do not need.
write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $::env(BUILD_DIR)/final.v

# CHECKS
set markers [count_drc_markers $reports/final_drc.rpt]
set antennas [check_antennas -report_file $reports/final_antennas.rpt]
puts "final: $markers router DRC markers, $antennas antenna violations"
set faults [count_wiring_faults final]
if {$markers > 0 || $antennas > 0 || $faults > 0} {
    error "final: the layout has router DRC markers, antenna violations or wiring faults"
}

# PARASITICS
# OpenROAD's extraction drops the router's patches from the database in memory, so the views are written first.
foreach corner $timing_corners {
    extract_parasitics -ext_model_file $::env([dict get $corner_rules $corner])
    write_spef $::env(BUILD_DIR)/final_$corner.spef
}
foreach corner $timing_corners {
    read_spef -corner $corner $::env(BUILD_DIR)/final_$corner.spef
}

# RESULT
report_row_utilization $block final
report_corner_timing final $reports/final_timing.rpt
set clock_report $reports/final_clocks.rpt
report_clock_skew > $clock_report
report_clock_pins final $clock_report $clock_slew_limit
puts "final: [expr {[clock seconds] - $stage_start}] s"
