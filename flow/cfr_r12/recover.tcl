set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/cfr_r12/settings.tcl
set stage_input $::env(BUILD_DIR)/route.odb
set timing_corners $repair_corners
set clock_tree_built 1
source $flow_dir/lib/setup.tcl
source $flow_dir/lib/report.tcl
set reports $::env(BUILD_DIR)/reports
set_placement_padding -masters $tie_cell -left 1 -right 1
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]

# DRIVES
# The drives of each kind of cell that the flow may use, weakest first, by the name without its drive.
proc cell_drives {} {
    set drives {}
    foreach cell [get_lib_cells */sky130_fd_sc_hd__*] {
        set name [get_name $cell]
        if {[get_property $cell dont_use] || ![regexp {^(sky130_fd_sc_hd__.+)_(\d+)$} $name -> kind drive]} {
            continue
        }
        dict lappend drives $kind $drive
    }
    dict for {kind list} $drives {
        dict set drives $kind [lsort -integer -unique $list]
    }
    return $drives
}

proc output_slack {inst side} {
    set slack 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set value [get_property $pin slack_$side]
        if {$value ne "" && $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

proc downsize_cells {candidate_slack setup_margin hold_margin} {
    global recover_skip slew_margin cap_margin
    set drives [cell_drives]
    set resized {}

    # Cells on paths from input ports or to output ports keep their size. Their budgets count from one register's
    # clock arrival, whose derated difference from the capture register the flow does not see as sign-off does.
    set port_cells {}
    foreach inst [concat [get_fanout -from [all_inputs -no_clocks] -only_cells] [get_fanin -to [all_outputs] -only_cells]] {
        dict set port_cells [get_full_name $inst] 1
    }
    foreach inst [get_cells *] {
        if {[dict exists $port_cells [get_full_name $inst]]} {
            continue
        }
        set master [get_property $inst ref_name]
        if {[regexp $recover_skip $master] || [regexp {^clk_} [get_full_name $inst]]
                || ![regexp {^(sky130_fd_sc_hd__.+)_(\d+)$} $master -> kind drive] || ![dict exists $drives $kind]} {
            continue
        }
        set index [lsearch -exact [dict get $drives $kind] $drive]
        if {$index < 1 || [output_slack $inst max] <= $candidate_slack} {
            continue
        }
        replace_cell $inst ${kind}_[lindex [dict get $drives $kind] [expr {$index - 1}]]
        dict set resized [get_full_name $inst] $master
    }
    puts "recover: [dict size $resized] cells take the next weaker drive of their kind"

    # A cell whose net now breaks a slew or load limit gets its size back first.
    for {set round 1} {$round <= 5} {incr round} {
        with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators -no_line_splits}
        set restored 0
        foreach line [split $text "\n"] {
            if {![regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
                continue
            }
            set pin [get_pins -quiet $pin_name]
            if {$pin eq ""} {
                continue
            }
            foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
                set name [get_full_name [$driver instance]]
                if {[dict exists $resized $name]} {
                    replace_cell [get_cells $name] [dict get $resized $name]
                    dict unset resized $name
                    incr restored
                }
            }
        }
        puts "recover: slew and load round $round, $restored cells restored"
        if {$restored == 0} {
            break
        }
    }

    # Cells on paths that fall under the margins get their size back, a round at a time.
    for {set round 1} {$round <= 10} {incr round} {
        set setup [worst_slack -max -corner slow]
        set hold [worst_slack -min]
        if {$setup >= $setup_margin && $hold >= $hold_margin} {
            break
        }
        set ends [concat [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $setup_margin] [find_timing_paths -path_delay min -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max $hold_margin]]
        set restored 0
        foreach end $ends {
            foreach pin [[$end path] pins] {
                set name [get_full_name [$pin instance]]
                if {[dict exists $resized $name]} {
                    replace_cell [get_cells $name] [dict get $resized $name]
                    dict unset resized $name
                    incr restored
                }
            }
        }
        puts [format "recover: round %d, setup %.3f ns, hold %.3f ns, %d cells restored" $round $setup $hold $restored]
        if {$restored == 0} {
            break
        }
    }
    puts [format "recover: %d cells downsized, setup %.3f ns at the slow corner, hold %.3f ns" [dict size $resized] \
        [worst_slack -max -corner slow] [worst_slack -min]]
}

# TAPS
# The router leaves the taps locked, and release 1.0's ECO stage, which follows this one, frees every locked cell
# after its legalization, so that its next round of repair may move taps off their rows' wells. Firm, they stay.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        $inst setPlacementStatus FIRM
    }
}

# SPARE SLACK
# Repairs on routed wires give no slack away: on the long nets between the pulse tables and the generators the weak
# cells that they chose with it lost 0.2 ns more at sign-off than in the flow.
if {[info procs spend_spare_slack] ne ""} {
    spend_spare_slack 0
}

# EXTRACTED TIMING
proc extract_corners {name} {
    global timing_corners corner_rules
    foreach corner $timing_corners {
        extract_parasitics -ext_model_file $::env([dict get $corner_rules $corner])
        write_spef $::env(BUILD_DIR)/${name}_$corner.spef
    }
    foreach corner $timing_corners {
        read_spef -corner $corner $::env(BUILD_DIR)/${name}_$corner.spef
    }
}
extract_corners recover_start
report_corner_timing recover_start $reports/recover_start_timing.rpt

# DOWNSIZING
# Each logic cell whose output has more setup slack at the slow corner than the recovery needs takes the weakest
# drive of its kind. Cells that then leave a path under the margin, or hold under its margin at the fast corner,
# get their size back. Only the cells that change may move, and every net on one of them is routed again.
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
set cells [logic_cells $block]
downsize_cells $recover_candidate_slack $recover_setup_margin $eco_hold_margin
set cells [report_growth $block recover "power recovery" $cells]
# Only the cells that this stage locked are set free again, so that the taps and the fixed cells stay as they were.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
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
puts "recover: [llength $changed] cells resized or added, wires of $rerouted nets removed"
global_route -end_incremental -congestion_report_file $reports/recover_congestion.rpt
global_connect

# ROUTE
detailed_route -output_drc $reports/recover_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
if {[check_antennas] > 0} {
    set cells [logic_cells $block]
    repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
    set cells [report_growth $block recover "antenna repair" $cells]
    global_connect
    detailed_route -output_drc $reports/recover_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1
}
filler_placement $fill_cells
global_connect
check_placement
write_db $::env(BUILD_DIR)/recover.odb

# RESULT
# Wires routed again can leave a few slews and loads over their limits, which the ECO stage's rounds repair next.
extract_corners recover
report_corner_timing recover $reports/recover_timing.rpt
report_row_utilization $block recover
puts "recover: [expr {[clock seconds] - $stage_start}] s"
