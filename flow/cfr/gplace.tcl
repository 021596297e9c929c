set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/cfr/settings.tcl
set stage_input $::env(BUILD_DIR)/floorplan.odb
source $flow_dir/lib/setup.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/report.tcl

# GLOBAL PLACEMENT
scan_untie $block
global_placement -density $place_density

# SCAN CHAINS
scan_stitch $block $scan_chains $scan_first_stage_pattern $scan_in_port $scan_out_port $scan_test_mode \
    $scan_out_gate $::env(BUILD_DIR)/scan_chains.txt
global_connect

# RESULT
report_row_utilization $block gplace
write_db $::env(BUILD_DIR)/gplace.odb
write_def $::env(BUILD_DIR)/gplace.def
puts "gplace: [expr {[clock seconds] - $stage_start}] s"
