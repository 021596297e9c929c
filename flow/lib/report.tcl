# UTILIZATION
# Standard cells with taps over the row area; macros and their halos have no rows.
proc row_utilization {block} {
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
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
