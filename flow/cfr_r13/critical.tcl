set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/cfr_r13/settings.tcl
source $flow_dir/cfr_r13/spare_reach.tcl
set stage_input $::env(BUILD_DIR)/gplace.odb
source $flow_dir/lib/setup.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/cfr_r12/clock.tcl
source $flow_dir/cfr_r13/spares.tcl

# CRITICAL LOGIC
# The logic that the lattice's groups do not reach gets groups of its own, with the stronger gates, where the first
# placement puts it: its registers and the combinational cells of their one-cycle fan-in. Timing-driven placement
# then places the logic round the groups. After placement and repair the free sites beside the logic were too few
# to hold a group together (run 017).
set kind_of [dict create]
foreach {kind pattern} $spare_critical_registers {
    set front {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isSequential] && [regexp $pattern [$inst getName]]} {
            if {![dict exists $kind_of [$inst getName]]} {
                dict set kind_of [$inst getName] $kind
            }
            lappend front $inst
        }
    }
    set seen [dict create]
    while {[llength $front] > 0} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $spare_cone_skipped_pins} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} {
                        continue
                    }
                    set source [$driver getInst]
                    if {[[$source getMaster] isSequential] || [[$source getMaster] isBlock]
                            || [dict exists $seen [$source getName]]} {
                        continue
                    }
                    dict set seen [$source getName] 1
                    if {![dict exists $kind_of [$source getName]]} {
                        dict set kind_of [$source getName] $kind
                    }
                    lappend next $source
                }
            }
        }
        set front $next
    }
}

# PLAN
# The spare stage's plan, to which these groups are added.
set areas {}
set plan_lines {}
set file [open $::env(BUILD_DIR)/spare_plan.txt]
foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "area"} {
        lappend areas [list [lindex $line 1] {*}[lmap value [lrange $line 3 6] {expr {round($value * $dbu)}}]]
    }
    if {$line ne ""} {
        lappend plan_lines $line
    }
}
close $file
set group_index [llength [lsearch -all -regexp $plan_lines {^group }]]
set plan [open $::env(BUILD_DIR)/spares.txt w]
puts $plan [join $plan_lines \n]

# GROUPS
# From the west, a group goes to a point on the logic's own cells about half the reach east of the first cell that
# none covers yet, and covers every cell within the reach of where it stands, less what placement and repair move
# cells later. Each goes to the area that holds it or, beside a macro that stands back from its row's edge, the
# nearest one.
spare_sites_in_use $block {FIRM LOCKED FIXED COVER}
set spare_area 0.0
set groups 0
foreach {kind pattern} $spare_critical_registers {
    if {$spare_served_by($kind) ne "critical"} {
        continue
    }
    set reach [expr {round(($spare_reach($kind) - $spare_drift) * $dbu)}]
    if {$reach <= 0} {
        error "critical: the $kind logic's reach of $spare_reach($kind) um leaves nothing after $spare_drift um of drift"
    }
    set left {}
    dict for {name cell_kind} $kind_of {
        if {$cell_kind eq $kind} {
            set box [[$block findInst $name] getBBox]
            lappend left [list [$box xCenter] [$box yCenter]]
        }
    }
    set left [lsort -integer -index 0 $left]
    set count 0
    set missed 0
    while {[llength $left] > 0} {
        lassign [lindex $left 0] first_x first_y
        set target_x [expr {$first_x + $reach / 2}]
        set best ""
        foreach cell $left {
            set distance [expr {abs([lindex $cell 0] - $target_x) + abs([lindex $cell 1] - $first_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance {*}$cell]
            }
        }
        lassign $best -> x y
        if {abs($x - $first_x) + abs($y - $first_y) > $reach} {
            set x $first_x
            set y $first_y
        }
        set area ""
        set nearest ""
        foreach entry $areas {
            lassign $entry name x0 y0 x1 y1
            set distance [expr {max($x0 - $x, $x - $x1, 0) + max($y0 - $y, $y - $y1, 0)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
                set area $name
            }
        }
        set group [format "spare_g%03d" [incr group_index]]
        lassign [place_spare_group $block $group $area critical $x $y $plan] placed x y
        set spare_area [expr {$spare_area + $placed}]
        incr count
        if {abs($first_x - $x) + abs($first_y - $y) > $reach} {
            incr missed
        }
        set left [lsearch -all -inline -not -exact [lmap cell [lrange $left 1 end] {
            expr {abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y) > $reach ? $cell : "covered"}
        }] covered]
    }
    incr groups $count
    puts "critical: $kind logic of [llength [lsearch -all [dict values $kind_of] $kind]] cells, $count groups\
        within [expr {$reach / double($dbu)}] um of every cell but $missed that the rows near it left further"
}
close $plan
set flops [clock_spare_flops $block]
hold_spares $block 0
puts "critical: $groups groups with the critical mix, $flops flops, [format %.0f $spare_area] um2"

# RESULT
lassign [row_utilization $block] cells rows utilization
puts [format "critical: utilization %.2f%% with every spare cell" [expr {100.0 * $utilization}]]
write_db $::env(BUILD_DIR)/critical.odb
puts "critical: [expr {[clock seconds] - $stage_start}] s"
