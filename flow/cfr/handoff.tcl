set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/cfr/settings.tcl
set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
set corner_names {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}

# LIBRARIES AND LAYOUT
# One corner a session: with several loaded, a timing model takes the slow corner's clock-to-output at every corner.
foreach lib $::env([dict get $corner_libs $corner]) {
    read_liberty $lib
}
read_db $::env(BUILD_DIR)/final.odb

# CONSTRAINTS
# The views are written without the ports' driving cell, which names the slow library and would be counted into
# every arc. The tree is built, so the port budgets count from the mean clock arrival.
set ::env(CFR_TIMING_VIEW) 1
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BUILD_DIR)/final_$corner.spef

# VIEWS
set view_name cfr_[dict get $corner_names $corner]
write_timing_model -library_name $view_name $handoff/$view_name.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/cfr.lef
}
puts "handoff: $corner view written"
