# ROUTE
# Wires the new nets and the branches in the scratch design, in which every other wire is held as special wiring.
# A branch ends on a stretch of its tapped net's old wire, which stands in the scratch design as a pin of the
# branch. Antenna rules are met by the router's layer changes alone, since a diode would be a new cell.
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/cfr_r13/settings.tcl
set eco_route_options {}
source $::env(LAYOUT_HOOKS)
set_thread_count $::env(PNR_THREADS)
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(BUILD_DIR)/scratch.def
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    incr routed [expr {![$net isSpecial]}]
}
puts "route: $routed nets to wire"

# The change stays on met1 to met3, below the held masks from via3 up. Global routing stops on overflow.
set_routing_layers -signal met1-met3
global_route -verbose
detailed_route -bottom_routing_layer met1 -top_routing_layer met3 {*}$eco_route_options \
    -output_drc $::env(BUILD_DIR)/reports/route_drc.rpt
write_def $::env(BUILD_DIR)/routed.def
