# UTILIZATION
# Standard cells with taps over the row area; macros and their halos have no rows, and filler cells do not count.
proc row_utilization {block} {
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
            set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set rows [expr {$rows + double([$box dx]) * [$box dy]}]
    }
    set area [expr {pow([$block getDbUnitsPerMicron], 2)}]
    return [list [expr {$cells / $area}] [expr {$rows / $area}] [expr {$cells / $rows}]]
}

proc report_row_utilization {block stage} {
    lassign [row_utilization $block] cells rows utilization
    puts [format "%s: cells %.0f um2, rows %.0f um2, utilization %.4f" $stage $cells $rows $utilization]
    return $utilization
}

# TIMING
proc report_stage_timing {stage report_file} {
    puts [format "%s: worst setup slack %.3f ns, total negative slack %.1f ns" $stage [worst_slack -max] \
        [total_negative_slack -max]]
    report_wns > $report_file
    report_tns >> $report_file
    report_design_area >> $report_file
    report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 >> $report_file
    report_checks -path_delay max -group_path_count 20 -format end
}

# FANOUT TREES
# Buffers and loads under a port, through buffers and inverters.
proc report_port_tree {block stage port} {
    set nets [list [[$block findBTerm $port] getNet]]
    set buffers 0
    set loads 0
    set widest 0
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            set fanout 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                incr fanout
                set inst [$iterm getInst]
                set output [$inst getFirstOutput]
                if {[regexp {__(clk)?(buf|inv|bufinv|bufbuf)_\d+$} [[$inst getMaster] getName]] && $output ne "NULL"
                        && [$output getNet] ne "NULL"} {
                    incr buffers
                    lappend next [$output getNet]
                } else {
                    incr loads
                }
            }
            set widest [expr {max($widest, $fanout)}]
        }
        set nets $next
    }
    puts "$stage: $port drives $loads loads through $buffers buffers, largest fanout $widest"
}

# TIMING AND LIMITS
# Whether any pin comes within the margins (percent) of its slew or load limit, or breaks its fanout limit.
proc near_limits {slew_margin cap_margin} {
    return [expr {[sta::max_slew_check_slack_limit] < $slew_margin / 100.0
        || [sta::max_capacitance_check_slack_limit] < $cap_margin / 100.0 || [sta::max_fanout_violation_count] > 0}]
}

# Setup and hold at each timing corner of the stage, and the paths behind them in the report file.
proc report_corner_timing {stage report_file} {
    global timing_corners
    set file [open $report_file w]
    close $file
    puts [format "%s: %d slew, %d load and %d fanout violations" $stage [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    puts [format "%s: least slack %.1f%% of the slew limit and %.1f%% of the load limit" $stage \
        [expr {100 * [sta::max_slew_check_slack_limit]}] [expr {100 * [sta::max_capacitance_check_slack_limit]}]]
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
    foreach corner $timing_corners {
        set setup [list [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner]]
        set hold [list [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
        puts [format "%s: %s corner, setup slack %.3f ns (total %.1f ns), hold slack %.3f ns (total %.1f ns)" \
            $stage $corner {*}$setup {*}$hold]
        foreach side {max min} {
            report_checks -path_delay $side -corner $corner -group_path_count 10 -fields {slew capacitance fanout} \
                -digits 3 >> $report_file
        }
    }
    report_design_area
    report_design_area >> $report_file
}

# CLOCK PINS
# Slew at every register clock pin and the latency at each SRAM clock pin against the mean of the registers, at
# each timing corner. Sign-off reads the slew at register pins; the SRAMs are sinks of the same tree.
proc pin_times {pin corner} {
    with_output_to_variable text [list report_slews -scenes $corner -digits 4 $pin]
    regexp {\^ \S+:(\S+) v \S+:(\S+)} $text -> rise fall
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    regexp {\(\S+ \^\) r \S+:(\S+)} $text -> late
    return [list [expr {max($rise, $fall)}] $late]
}

proc report_clock_pins {stage report_file slew_target} {
    global timing_corners macro_cells
    set file [open $report_file a]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach corner $timing_corners {
            set slews {}
            set arrivals {}
            set macro_arrivals {}
            foreach pin [all_registers -clock $clock -clock_pins] {
                lassign [pin_times $pin $corner] slew arrival
                if {[regexp $macro_cells [get_property [$pin instance] ref_name]]} {
                    lappend macro_arrivals [list $arrival [get_full_name $pin]]
                    continue
                }
                lappend slews [list $slew [get_full_name $pin]]
                lappend arrivals $arrival
            }
            set slews [lsort -real -index 0 $slews]
            set over 0
            foreach entry $slews {
                incr over [expr {[lindex $entry 0] > $slew_target}]
            }
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            puts $file [format "%s %s: %d register clock pins, slew %.4f to %.4f ns (%s), %d over %.3f ns" $name \
                $corner [llength $slews] [lindex $slews 0 0] [lindex $slews end 0] [lindex $slews end 1] $over \
                $slew_target]
            puts $file [format "%s %s: register clock latency %.4f to %.4f ns, mean %.4f ns" $name $corner \
                [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
            foreach entry [lsort -real -index 0 $macro_arrivals] {
                lassign $entry arrival pin
                puts $file [format "%s %s: %-60s latency %.4f ns, %+.4f ns from the register mean" $name $corner \
                    $pin $arrival [expr {$arrival - $mean}]]
            }
            puts [format "%s: %s at the %s corner, clock pin slew at most %.3f ns (%d over %.3f)" $stage $name $corner \
                [lindex $slews end 0] $over $slew_target]
            puts [format "%s: %s at the %s corner, register clock latency %.3f to %.3f ns" $stage $name $corner \
                [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
        }
    }
    close $file
}

# ROUTER CHECK
# The router's own design rule check over the whole layout; returns the number of markers.
proc count_drc_markers {report_file} {
    drt::check_drc -output_file $report_file
    set markers 0
    set file [open $report_file]
    while {[gets $file line] >= 0} {
        incr markers [string match "violation type:*" $line]
    }
    close $file
    return $markers
}

# WIRING
# Opens and dead ends, by the tool's own check where the hook file gives one. Without it only nets that have no
# routes at all are found.
proc count_wiring_faults {stage} {
    if {[info procs wiring_faults] ne ""} {
        set faults [wiring_faults]
        puts "$stage: $faults opens and dead ends in the wiring"
    } else {
        set faults [expr {[design_is_routed] ? 0 : 1}]
        set found [expr {$faults ? "some nets are not routed" : "every net is routed"}]
        puts "$stage: $found, opens in the wiring not checked"
    }
    return $faults
}

# CELL GROWTH
# Logic cells (fill, taps and macros left out) and their area, so that each stage can log what one step added.
proc logic_cells {block} {
    global fill_cells tap_cell
    set count 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || $name eq $tap_cell
                || [lsearch -exact $fill_cells $name] >= 0} {
            continue
        }
        incr count
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set dbu [$block getDbUnitsPerMicron]
    return [list $count [expr {$area / $dbu / $dbu}]]
}

proc report_growth {block stage step before} {
    lassign $before count area
    lassign [logic_cells $block] now now_area
    puts [format "%s: %s added %d cells (%.0f um2), %d logic cells" $stage $step [expr {$now - $count}] \
        [expr {$now_area - $area}] $now]
    return [list $now $now_area]
}

# CLOCK TREE STRUCTURE
# Levels from the clock port to the registers, buffers and gates at each, and the gates' copies.
proc report_clock_structure {block stage clock gate_pattern} {
    set nets [list [[$block findBTerm $clock] getNet]]
    set level 0
    set buffers 0
    set gates 0
    set deepest 0
    while {[llength $nets] > 0} {
        incr level
        set next {}
        set sinks 0
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set output [$inst getFirstOutput]
                set gate [regexp $gate_pattern [$master getName]]
                if {![$master isBlock] && (!([$master isSequential]) || $gate) && $output ne "NULL"
                        && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                    if {$gate} {
                        incr gates
                    } else {
                        incr buffers
                    }
                } else {
                    incr sinks
                }
            }
        }
        if {$sinks > 0} {
            set deepest $level
        }
        set nets $next
    }
    puts "$stage: $clock tree of $buffers buffers and $gates gates, sinks up to $deepest levels below the port"
}

# SRAM INPUT SLEW
# The worst transition at the SRAMs' address, mask, data and enable inputs at each corner.
proc report_macro_input_slew {stage corners pin_pattern} {
    foreach corner $corners {
        set worst 0.0
        set worst_pin ""
        foreach pin [get_pins $pin_pattern] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            with_output_to_variable text [list report_slews -scenes $corner -digits 4 $pin]
            if {![regexp {\^ \S+:(\S+) v \S+:(\S+)} $text -> rise fall]} {
                error "$stage: no slew read at [get_full_name $pin]"
            }
            if {max($rise, $fall) > $worst} {
                set worst [expr {max($rise, $fall)}]
                set worst_pin [get_full_name $pin]
            }
        }
        puts [format "%s: %s corner, SRAM input slew at most %.3f ns (%s)" $stage $corner $worst $worst_pin]
    }
}

# CONGESTION
# Gcell edges that a global routing report lists over their capacity. The router writes the report only when some
# edge is over capacity, so the stage deletes it before each global route, and a missing report counts none.
proc count_congestion {report_file} {
    if {![file exists $report_file]} {
        return 0
    }
    set edges 0
    set file [open $report_file]
    while {[gets $file line] >= 0} {
        incr edges [string match "violation type:*" $line]
    }
    close $file
    return $edges
}

# PENDING ITEMS
# Whether signoff/pending has a row that matches the pattern.
proc pending_listed {pattern} {
    global flow_dir
    set pending_file [file join [file dirname $flow_dir] signoff pending]
    if {![file exists $pending_file]} {
        return 0
    }
    set file [open $pending_file]
    set rows [split [read $file] "\n"]
    close $file
    return [expr {[lsearch -regexp $rows $pattern] >= 0}]
}
