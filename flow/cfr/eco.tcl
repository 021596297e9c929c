set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/cfr/settings.tcl
set stage_input $::env(BUILD_DIR)/route.odb
set timing_corners $repair_corners
set clock_tree_built 1
source $flow_dir/lib/setup.tcl
source $flow_dir/lib/report.tcl
set reports $::env(BUILD_DIR)/reports
set_placement_padding -masters $tie_cell -left 1 -right 1
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]

# ROUNDS
# Each round extracts every corner and repairs what misses: setup or hold under its margin, a slew or load within
# its margin of the limit, or a fanout limit. Only the cells that the repair adds or resizes may move, and every net
# on one of them is routed again. The database is written before the next extraction, so that the router's patches
# stay in it.
write_db $::env(BUILD_DIR)/eco.odb
for {set round 1} {$round <= $eco_rounds} {incr round} {
    foreach corner $timing_corners {
        extract_parasitics -ext_model_file $::env([dict get $corner_rules $corner])
        write_spef $::env(BUILD_DIR)/eco_$corner.spef
    }
    foreach corner $timing_corners {
        read_spef -corner $corner $::env(BUILD_DIR)/eco_$corner.spef
    }
    puts "eco: round $round"
    report_corner_timing eco $reports/eco_round${round}_timing.rpt
    set failing 0
    foreach corner $timing_corners {
        if {[worst_slack -max -corner $corner] < $eco_setup_margin
                || [worst_slack -min -corner $corner] < $eco_hold_margin} {
            set failing 1
        }
    }
    if {!$failing && ![near_limits $slew_margin $cap_margin]} {
        break
    }

    # REPAIR
    remove_fillers
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    set cells [logic_cells $block]
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    set cells [report_growth $block eco "slew and load repair" $cells]
    repair_timing -setup -setup_margin $eco_setup_margin
    set cells [report_growth $block eco "setup repair" $cells]
    repair_timing -hold -hold_margin $eco_hold_margin
    set cells [report_growth $block eco "hold repair" $cells]

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    set rerouted 0
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr rerouted
            }
        }
    }
    puts "eco: round $round, [llength $changed] cells added or resized, wires of $rerouted nets removed"
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
    global_connect

    # ROUTE
    # Long nets routed again can break the antenna rules, so the repair of those follows the route once more.
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1
    if {[check_antennas] > 0} {
        set cells [logic_cells $block]
        repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
        set cells [report_growth $block eco "antenna repair" $cells]
        global_connect
        detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom_layer \
            -top_routing_layer $top_layer -verbose 1
    }
    filler_placement $fill_cells
    global_connect
    check_placement
    write_db $::env(BUILD_DIR)/eco.odb
}

# RESULT
report_row_utilization $block eco
puts "eco: [expr {[clock seconds] - $stage_start}] s"
