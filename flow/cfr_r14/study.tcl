# TIMING STUDY
# Times the gate list on release 1.3's routed layout at the slow corner, with release 1.3's extracted wires and the
# sign-off derates of the functional SDC, before anything is routed. New wires are estimated from the distance
# between the pins that they join (STUDY_WIRE_CAP and STUDY_WIRE_RES per um, a star from the driver); a tapped net
# keeps its extracted load and gains its branch to the nearest old pin.
set script_dir [file dirname [file normalize [info script]]]
source $script_dir/gates.tcl
source $script_dir/edit.tcl
set_thread_count $::env(PNR_THREADS)
foreach lib $::env(LAYOUT_LIBS) {
    read_liberty $lib
}
read_db $::env(STUDY_DB)
set block [ord::get_db_block]
set out_dir $::env(STUDY_DIR)
file mkdir $out_dir

# TIMING
# The SDC takes its port budgets from the registers' mean clock arrival, which needs the extracted clock wires.
read_spef $::env(STUDY_SPEF)
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(STUDY_SPEF)
set_operating_conditions -analysis_type on_chip_variation
set goal $::env(STUDY_GOAL)
puts [format "study: worst setup slack %.3f ns before the change" [worst_slack -max]]

proc study_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc study_slack {pin} {
    set slack ""
    foreach path [find_timing_paths -to $pin -path_delay max -group_path_count 1] {
        set slack [get_property $path slack]
    }
    return $slack
}

proc study_through {net} {
    set paths [find_timing_paths -through [sta::find_net [$net getName]] -path_delay max -group_path_count 1 \
        -sort_by_slack]
    return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
}

# TAPS AND THEIR SLACK
set taps [eco_taps $block]
set rows {}
# A tap of several nets (a drop line's buffered stretches, a register's copies) is shown by its first net.
dict for {tap nets} $taps {
    set net [lindex $nets 0]
    set more [expr {[llength $nets] > 1 ? " and [expr {[llength $nets] - 1}] more" : ""}]
    lappend rows [list $tap "[$net getName]$more" [llength [$net getITerms]] [study_through $net]]
}

# Every tapped net's driver keeps its reduced load; its pins' delays are read before the change. The timer gives them
# in SI units, and takes them back in the session's (ns, pF, kohm).
set reduced [dict create]
dict for {tap nets} $taps {
    foreach net $nets {
        set driver [eco_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        set pin [study_pin $driver]
        set model [sta::find_pi_elmore $pin rise max]
        if {![llength $model]} {
            continue
        }
        lassign $model near resistance far
        set model [list [expr {$near * 1e12}] [expr {$resistance / 1e3}] [expr {$far * 1e12}]]
        set elmore {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend elmore [list $iterm [expr {[sta::find_elmore $pin [study_pin $iterm] rise max] * 1e9}]]
            }
        }
        dict set reduced [$net getName] [list $pin $model $elmore]
    }
}

# CHANGE
lassign [eco_gate_list $block $taps] eco_gates eco_moved_loads
set chosen [eco_choose $block $taps $eco_gates $eco_moved_loads]
set plan [eco_apply $block $taps $eco_gates $eco_moved_loads $chosen]
lassign $plan new_nets branches pruned

# ESTIMATED WIRES
set wire_cap $::env(STUDY_WIRE_CAP)
set wire_res $::env(STUDY_WIRE_RES)

proc study_input_cap {iterm} {
    set pin [get_lib_pins */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
    return [get_property [lindex $pin 0] capacitance]
}

foreach name $new_nets {
    set net [$block findNet $name]
    set driver [eco_driver $net]
    set origin [eco_iterm_point $driver]
    set length 0.0
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set distance [eco_um [eco_distance $origin [eco_iterm_point $iterm]]]
            set length [expr {$length + $distance}]
            lappend loads [list $iterm $distance]
        }
    }
    set cap [expr {$wire_cap * $length}]
    sta::set_pi_model [study_pin $driver] [expr {$cap / 2}] [expr {$wire_res * $length / 2}] [expr {$cap / 2}]
    foreach load $loads {
        lassign $load iterm distance
        sta::set_elmore [study_pin $driver] [study_pin $iterm] \
            [expr {$wire_res * $distance * ($wire_cap * $distance / 2 + [study_input_cap $iterm])}]
    }
}

foreach branch $branches {
    lassign $branch name new targets anchors
    if {![dict exists $reduced $name]} {
        error "study: no reduced load on tapped net $name"
    }
    lassign [dict get $reduced $name] pin model elmore
    lassign $model near resistance far
    set net [$block findNet $name]
    set added 0.0
    set new_delays {}
    foreach entry $new target $targets anchor $anchors {
        set iterm [[$block findInst [lindex $entry 0]] findITerm [lindex $entry 1]]
        set anchor_iterm [[$block findInst [lindex $anchor 0]] findITerm [lindex $anchor 1]]
        set anchor_delay 0.0
        foreach old $elmore {
            if {[lindex $old 0] eq $anchor_iterm} {
                set anchor_delay [lindex $old 1]
            }
        }
        set distance [eco_um [lindex $target 5]]
        set cap [expr {$wire_cap * $distance + [study_input_cap $iterm]}]
        set added [expr {$added + $cap}]
        lappend new_delays [list $iterm [expr {$anchor_delay + $wire_res * $distance * $cap}]]
        puts [format "study: branch of %s to %s/%s, %.1f um" $name [lindex $entry 0] [lindex $entry 1] $distance]
    }
    sta::set_pi_model $pin $near $resistance [expr {$far + $added}]
    foreach entry [concat $elmore $new_delays] {
        lassign $entry iterm delay
        if {[$iterm getNet] eq $net} {
            sta::set_elmore $pin [study_pin $iterm] $delay
        }
    }
}

# RESULT
set result {}
foreach gate $eco_gates {
    lassign $gate name kind function pins
    set inst [dict get $chosen $name]
    set box [$inst getBBox]
    set slack ""
    if {$kind eq "sdfrtp_1"} {
        set slack [study_slack [study_pin [$inst findITerm D]]]
    }
    lappend result [list $name [$inst getName] [format %.1f [eco_um [$box xMin]]] [format %.1f [eco_um [$box yMin]]] \
        $slack]
}
set counters {}
foreach branch $branches {
    set name [lindex $branch 0]
    lappend counters [list $name [study_through [$block findNet $name]]]
}

set file [open $out_dir/taps.tsv w]
puts $file "tap\tnet\tpins\tslack_before_ns"
foreach row $rows {
    puts $file [join $row \t]
}
close $file
set file [open $out_dir/gates.tsv w]
puts $file "gate\tspare\tx_um\ty_um\tflag_slack_ns"
foreach row $result {
    puts $file [join $row \t]
}
close $file
set file [open $out_dir/tapped_after.tsv w]
puts $file "net\tslack_after_ns"
foreach row $counters {
    puts $file [join $row \t]
}
close $file
eco_write_plan $block $plan $out_dir/plan.json

foreach row $rows {
    puts "study: tap [join $row { }]"
}
foreach row $result {
    puts "study: gate [join $row { }]"
}
foreach row $counters {
    puts "study: tapped net after the change [join $row { }]"
}
puts [format "study: worst setup slack %.3f ns after the change" [worst_slack -max]]
dict for {tap nets} $taps {
    if {[string match *drop* $tap]} {
        report_checks -through [sta::find_net [[lindex $nets 0] getName]] -path_delay max \
            -fields {slew cap input_pins fanout} -digits 3 > $out_dir/$tap.rpt
    }
}
foreach stage {1 2} {
    set flag [dict get $chosen stage${stage}_flag]
    report_checks -to [study_pin [$flag findITerm D]] -path_delay max -fields {slew cap input_pins fanout} \
        -digits 3 > $out_dir/stage${stage}_flag.rpt
    set slack [study_slack [study_pin [$flag findITerm D]]]
    puts [format "study: stage %d flag slack %.3f ns against the goal of %.2f ns: %s" $stage $slack $goal \
        [expr {$slack >= $goal ? "met" : "missed"}]]
}
report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 3 > $out_dir/worst.rpt
