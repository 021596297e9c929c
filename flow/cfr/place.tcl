set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/cfr/settings.tcl
set stage_input $::env(BUILD_DIR)/gplace.odb
source $flow_dir/lib/setup.tcl
source $flow_dir/lib/report.tcl

# TIMING-DRIVEN PLACEMENT
# Starts from the first placement, so that the chains stitched on it stay short.
set cells [logic_cells $block]
global_placement -timing_driven -skip_initial_place -density $place_density
set cells [report_growth $block place "timing-driven placement" $cells]

# REPAIR
# Ports get a buffer each, ties one cell per load, and slew, load and fanout are repaired. scan_en reaches every
# flop, so this is also what builds its buffer tree.
estimate_parasitics -placement
buffer_ports
# scan_out is constant while test_mode is held low, so buffer_ports passes it by. Sign-off wants a buffer at every
# port that switches, so each scan_out port gets one here.
foreach port [get_ports $scan_out_port*] {
    set box [[$block findBTerm [get_name $port]] getBBox]
    set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
    insert_buffer -net [get_nets -of_objects $port] -buffer_cell $port_buffer -buffer_name scan_out_buffer \
        -net_name scan_out_net -location $location
}
set cells [report_growth $block place "port buffers" $cells]
repair_tie_fanout -separation 1 [get_lib_pins */$tie_cell/LO]
repair_tie_fanout -separation 1 [get_lib_pins */$tie_cell/HI]
set cells [report_growth $block place "tie cells" $cells]
repair_design
set cells [report_growth $block place "slew, load and fanout repair" $cells]

# TIMING REPAIR
# Setup at the slow corner with ideal clocks. Hold waits for the clock tree.
repair_timing -setup -setup_margin $place_setup_margin
set cells [report_growth $block place "setup repair" $cells]

# DETAILED PLACEMENT
# conb_1 beside some cells breaks the kit's npc.2 rule, so it keeps a site free on both sides.
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement
estimate_parasitics -placement

# RESULT
report_row_utilization $block place
report_port_tree $block place $scan_enable
report_stage_timing place $::env(BUILD_DIR)/reports/place_timing.rpt
write_db $::env(BUILD_DIR)/place.odb
write_def $::env(BUILD_DIR)/place.def
puts "place: [expr {[clock seconds] - $stage_start}] s"
