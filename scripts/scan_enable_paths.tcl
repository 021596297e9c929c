# INPUTS
foreach name {SCAN_PATHS_SETTINGS SCAN_PATHS_DB SCAN_PATHS_SPEF SCAN_PATHS_CORNER SCAN_PATHS_OUT SDC} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "scan_enable_paths: $name is not set"
    }
}
set corner $::env(SCAN_PATHS_CORNER)
set out_dir $::env(SCAN_PATHS_OUT)
file mkdir $out_dir

# DESIGN, CONSTRAINTS AND PARASITICS
# One corner a session, with its own libraries in LAYOUT_LIBS, as sign-off reads it.
source $::env(SCAN_PATHS_SETTINGS)
set stage_input $::env(SCAN_PATHS_DB)
set timing_corners slow
set clock_tree_built 1
set flow_dir [file dirname [file dirname [file normalize [info script]]]]/flow
source $flow_dir/lib/setup.tcl
read_spef $::env(SCAN_PATHS_SPEF)

# The SPEF must cover every driven net, or the figures would rest on wires of nothing. Unannotated drivers of
# nets without loads (antenna cells, spare outputs, unused SRAM outputs) carry no timing.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "scan_enable_paths: no annotation summary in the report"
}
set loaded {}
set listed 0
foreach line [split $text "\n"] {
    if {[string match "Found*" $line]} {
        set listed [regexp {unannotated drivers} $line]
        if {[regexp {partially} $line]} {
            set listed 0
        }
        continue
    }
    set name [string trim $line]
    if {!$listed || $name eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        error "scan_enable_paths: unannotated driver $name is not a pin or port"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend loaded $name
    }
}
puts "scan_enable_paths: $unannotated unannotated drivers, [llength $loaded] of them with loads"
if {[llength $loaded] > 0} {
    error "scan_enable_paths: loaded nets without parasitics, from [lrange $loaded 0 4]"
}

# PATHS FROM THE SCAN ENABLE
# Every endpoint that a path from the port reaches, for each capture clock and check, against the delay of the
# capture clock itself. An endpoint is either a register's scan enable or a clock gate's test enable. The paths
# against the other clock's delay keep only the shift period and are counted apart.
set port [get_ports $scan_enable]
set limit 1000000
set table [open $out_dir/${corner}.txt w]
puts $table "clock check endpoints worst_ns endpoint"
foreach clock {core_clk reg_clk} {
    foreach {check delay} {setup max hold min} {
        set own {}
        set other {}
        foreach path [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $delay \
                          -group_path_count $limit -endpoint_path_count 4] {
            set endpoint [get_full_name [get_property $path endpoint]]
            set launch [get_name [get_property $path startpoint_clock]]
            set kept [expr {$launch eq $clock ? "own" : "other"}]
            set slack [get_property $path slack]
            if {![dict exists [set $kept] $endpoint] || $slack < [lindex [dict get [set $kept] $endpoint] 0]} {
                dict set $kept $endpoint [list $slack $path]
            }
        }
        if {[dict size $own] == 0} {
            puts $table "$clock $check 0 - -"
            puts "scan_enable_paths: $corner $clock $check: no path from $scan_enable"
            continue
        }
        set worst {}
        set gates 0
        dict for {endpoint entry} $own {
            if {$worst eq "" || [lindex $entry 0] < [lindex $worst 1]} {
                set worst [list $endpoint {*}$entry]
            }
            if {[string match *dlclkp* [get_property [[get_property [lindex $entry 1] endpoint] instance] ref_name]]} {
                incr gates
            }
        }
        lassign $worst endpoint slack path
        # Delay of the scan enable's own buffer tree on that path, from the port to the endpoint.
        set points [get_property $path points]
        set tree [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set other_worst [expr {[dict size $other] ? [format %.3f [tcl::mathfunc::min {*}[lmap entry [dict values $other] \
                                                    {lindex $entry 0}]]] : "-"}]
        puts $table [format "%s %s %d %.3f %s" $clock $check [dict size $own] $slack $endpoint]
        puts [format "scan_enable_paths: %s %s %s: %d endpoints (%d clock gates), worst slack %.3f ns at %s\
                      (tree %.3f ns); %d against the other clock's delay, worst %s" $corner $clock $check \
                  [dict size $own] $gates $slack $endpoint $tree [dict size $other] $other_worst]
        # The report gives the worst path of each path group into that endpoint, the other clock's delay included.
        with_output_to_variable report {
            report_checks -from $port -to [get_pins $endpoint] -path_delay $delay -format full_clock_expanded \
                -fields {fanout capacitance slew} -digits 3
        }
        set file [open $out_dir/${corner}_${clock}_${check}.rpt w]
        puts $file $report
        close $file
    }
}
close $table

# WHOLE MODE
# The worst path of the mode at this corner, for comparison between constraint sets.
foreach {check delay} {setup max hold min} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        error "scan_enable_paths: no $check path in the mode"
    }
    puts [format "scan_enable_paths: %s mode %s: worst slack %.3f ns, %s to %s" $corner $check \
        [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]]]
}
