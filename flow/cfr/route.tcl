set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/cfr/settings.tcl
set stage_input $::env(BUILD_DIR)/cts.odb
set timing_corners $repair_corners
set clock_tree_built 1
source $flow_dir/lib/setup.tcl
source $flow_dir/lib/report.tcl
set reports $::env(BUILD_DIR)/reports

# GLOBAL ROUTE
# The congestion report gives each place where the routes need more than the adjusted capacity. This is the point to
# judge a run: overflow, and timing on the global routes.
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file delete -force $reports/route_congestion.rpt $reports/route_congestion_repair.rpt
global_route -congestion_report_file $reports/route_congestion.rpt -congestion_iterations $route_iterations -verbose
puts "route: [count_congestion $reports/route_congestion.rpt] gcell edges over capacity after global routing"
estimate_parasitics -global_routing
report_corner_timing global_route $reports/global_route_timing.rpt

# REPAIR ON GLOBAL ROUTES
# Cells that repair adds or moves are legalized and their nets routed again in the same session.
global_route -start_incremental
set cells [logic_cells $block]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set cells [report_growth $block route "slew and load repair" $cells]
repair_timing -setup -setup_margin $setup_margin
set cells [report_growth $block route "setup repair" $cells]
repair_timing -hold -hold_margin $hold_margin
set cells [report_growth $block route "hold repair" $cells]
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt \
    -congestion_iterations $route_iterations

# OVERFLOW GATE
# Detailed routing starts only from a global route with no edge over capacity, unless signoff/pending lists the
# overflow.
set overflow [count_congestion $reports/route_congestion_repair.rpt]
puts "route: $overflow gcell edges over capacity before detailed routing"
if {$overflow > 0 && ![pending_listed {^overflow\s}]} {
    error "route: global routing leaves $overflow gcell edges over capacity, not listed in signoff/pending"
}
global_connect
estimate_parasitics -global_routing
report_corner_timing repair $reports/repair_timing.rpt

# ANTENNAS
repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
set cells [report_growth $block route "antenna repair" $cells]
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

# FILL
filler_placement $fill_cells
global_connect
check_placement

# CHECKS
# The router's checker runs again on the filled design, and the antenna rules on the routed wires.
set markers [count_drc_markers $reports/route_drc_final.rpt]
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
puts "route: $markers router DRC markers, $antennas antenna violations"
count_wiring_faults route

# RESULT
report_row_utilization $block route
write_db $::env(BUILD_DIR)/route.odb
write_def $::env(BUILD_DIR)/route.def

# PARASITICS
# OpenROAD's extraction drops the router's patches from the database in memory, so the database is written first.
foreach corner $timing_corners {
    extract_parasitics -ext_model_file $::env([dict get $corner_rules $corner])
    write_spef $::env(BUILD_DIR)/route_$corner.spef
}
foreach corner $timing_corners {
    read_spef -corner $corner $::env(BUILD_DIR)/route_$corner.spef
}
report_corner_timing route $reports/route_timing.rpt
set clock_report $reports/route_clocks.rpt
report_clock_skew > $clock_report
report_clock_pins route $clock_report $clock_slew_limit
puts "route: [expr {[clock seconds] - $stage_start}] s"
