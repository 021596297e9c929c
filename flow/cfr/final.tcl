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

# SLACK GATE
# Negative setup or hold slack, or slew, load and fanout misses, stop the flow unless signoff/pending lists the
# slack or electrical check of this block.
set slack_pending [pending_listed {^cfr:slack}]
set electrical_pending [pending_listed {^cfr:electrical}]
set negative {}
foreach corner $timing_corners {
    foreach side {max min} {
        set slack [worst_slack -$side -corner $corner]
        if {$slack < 0} {
            lappend negative "$corner $side $slack"
        }
    }
}
if {[llength $negative] > 0 && !$slack_pending} {
    error "final: negative slack not listed in signoff/pending: [join $negative {, }]"
}
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
if {$electrical > 0 && !$electrical_pending} {
    error "final: $electrical slew, load or fanout violations not listed in signoff/pending"
}
report_macro_input_slew final $timing_corners $sram_input_pins
foreach clock {core_clk reg_clk} {
    report_clock_structure $block final $clock $clock_gate_pattern
}
set clock_report $reports/final_clocks.rpt
report_clock_skew > $clock_report
report_clock_pins final $clock_report $clock_slew_limit
puts "final: [expr {[clock seconds] - $stage_start}] s"
