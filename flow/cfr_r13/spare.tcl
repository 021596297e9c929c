set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/cfr_r13/settings.tcl
source $flow_dir/cfr_r13/spare_reach.tcl
set stage_input $::env(BUILD_DIR)/floorplan.odb
source $flow_dir/lib/setup.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/cfr_r12/clock.tcl
source $flow_dir/cfr_r13/spares.tcl
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set pitch [expr {round($spare_pitch * $dbu)}]

# AREAS
# The row areas follow from the macros: the side tables straddle the core's middle, the others form a south and a
# north row. Each area is a box, and a gap in a macro row is a channel whether it lies between two macros or between
# a macro and the core's edge.
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set south_row {}
set north_row {}
set side_tables {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box yMax] < $middle_y} {
        lappend south_row $entry
    } elseif {[$box yMin] > $middle_y} {
        lappend north_row $entry
    } else {
        lappend side_tables $entry
    }
}
set south_top [expr {[tcl::mathfunc::max {*}[lmap box $south_row {lindex $box 3}]] + $halo}]
set north_bottom [expr {[tcl::mathfunc::min {*}[lmap box $north_row {lindex $box 1}]] - $halo}]

set areas {}
lappend areas [list south_band band [$core xMin] [$core yMin] [$core xMax] \
    [expr {[tcl::mathfunc::min {*}[lmap box $south_row {lindex $box 1}]] - $halo}]]
lappend areas [list north_band band [$core xMin] [expr {[tcl::mathfunc::max {*}[lmap box $north_row {lindex $box 3}]] + $halo}] \
    [$core xMax] [$core yMax]]
foreach {row macros} [list south $south_row north $north_row] {
    set macros [lsort -integer -index 0 $macros]
    set left [$core xMin]
    set left_span {}
    set index 0
    foreach box [concat $macros [list {}]] {
        if {$box eq ""} {
            set right [$core xMax]
            set span $left_span
        } else {
            set right [expr {[lindex $box 0] - $halo}]
            set span [list [lindex $box 1] [lindex $box 3]]
            if {$left_span ne ""} {
                set span [list [expr {max([lindex $span 0], [lindex $left_span 0])}] \
                    [expr {min([lindex $span 1], [lindex $left_span 1])}]]
            }
        }
        if {$right > $left} {
            lappend areas [list ${row}_channel_[incr index] channel $left [lindex $span 0] $right [lindex $span 1]]
        }
        if {$box ne ""} {
            set left [expr {[lindex $box 2] + $halo}]
            set left_span [list [lindex $box 1] [lindex $box 3]]
        }
    }
}
set side_boxes {}
set table_boxes {}
foreach box $side_tables {
    if {[lindex $box 0] - [$core xMin] < [$core xMax] - [lindex $box 2]} {
        set gap [list west_gap side_gap [$core xMin] [lindex $box 1] [expr {[lindex $box 0] - $halo}] [lindex $box 3]]
    } else {
        set gap [list east_gap side_gap [expr {[lindex $box 2] + $halo}] [lindex $box 1] [$core xMax] [lindex $box 3]]
    }
    lappend areas $gap
    lappend side_boxes [lrange $gap 2 5]
    lappend table_boxes [list [expr {[lindex $box 0] - $halo}] [expr {[lindex $box 1] - $halo}] \
        [expr {[lindex $box 2] + $halo}] [expr {[lindex $box 3] + $halo}]]
    lappend side_boxes [lindex $table_boxes end]
}
set centre [list centre centre [$core xMin] $south_top [$core xMax] $north_bottom]
lappend areas $centre

# GROUP POINTS
# A line along the middle of each band, a column of groups down the middle of each side gap and a lattice over the
# centre that leaves out the side tables and their gaps, all at the plan's pitch or closer where the area's reach
# needs it. A channel takes as few groups as its reach allows. No row of an area then lies further from a group's
# cells than the reach along x plus y.
proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc inside_any {x y boxes} {
    foreach box $boxes {
        if {[inside $x $y $box]} {
            return 1
        }
    }
    return 0
}

set extent [expr {round($spare_extent * $dbu)}]
set points {}
foreach area $areas {
    lassign $area name kind x0 y0 x1 y1
    set reach [expr {round($spare_reach([expr {$kind eq "band" ? $name : $kind}]) * $dbu)}]
    switch $kind {
        band {
            set spacing [expr {2 * ($reach - ($y1 - $y0) / 2 - $extent)}]
            set columns [expr {max(round(double($x1 - $x0) / $pitch), int(ceil(double($x1 - $x0) / $spacing)))}]
            set lines 1
        }
        channel {
            set spacing [expr {2 * ($reach - ($x1 - $x0) / 2 - $extent)}]
            set columns 1
            set lines [expr {int(ceil(double($y1 - $y0) / $spacing))}]
        }
        side_gap {
            set spacing [expr {2 * ($reach - ($x1 - $x0) / 2 - $extent)}]
            set columns 1
            set lines [expr {max(round(double($y1 - $y0) / $pitch), int(ceil(double($y1 - $y0) / $spacing)))}]
        }
        centre {
            set spacing [expr {$reach - $extent}]
            set columns [expr {max(round(double($x1 - $x0) / $pitch), int(ceil(double($x1 - $x0) / $spacing)))}]
            set lines [expr {max(round(double($y1 - $y0) / $pitch), int(ceil(double($y1 - $y0) / $spacing)))}]
        }
    }
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$x0 + round(($column + 0.5) * ($x1 - $x0) / $columns)}]
            set y [expr {$y0 + round(($line + 0.5) * ($y1 - $y0) / $lines)}]
            # A lattice point on a side table moves out past the table's nearest edge, so that the rows along
            # the table keep their groups. One that lands on a gap, or beside another point, is dropped.
            if {$kind eq "centre" && [inside_any $x $y $table_boxes]} {
                lassign [lindex $table_boxes [lsearch -exact [lmap box $table_boxes {inside $x $y $box}] 1]] \
                    bx0 by0 bx1 by1
                set moves [list [list [expr {$x - $bx0}] [expr {$bx0 - $extent}] $y] \
                    [list [expr {$bx1 - $x}] [expr {$bx1 + $extent}] $y] \
                    [list [expr {$y - $by0}] $x [expr {$by0 - $extent}]] \
                    [list [expr {$by1 - $y}] $x [expr {$by1 + $extent}]]]
                lassign [lindex [lsort -integer -index 0 $moves] 0] -> x y
            }
            if {$kind eq "centre" && [inside_any $x $y $side_boxes]} {
                continue
            }
            set crowded 0
            foreach other $points {
                if {abs([lindex $other 2] - $x) + abs([lindex $other 3] - $y) < $pitch / 4} {
                    set crowded 1
                }
            }
            if {!$crowded} {
                lappend points [list $name regular $x $y]
            }
        }
    }
}

puts "spare: [llength $points] group points"

# GROUPS
spare_sites_in_use $block {FIRM LOCKED FIXED COVER}
set plan [open $::env(BUILD_DIR)/spare_plan.txt w]
puts $plan "# from flow/cfr_r13/spare.tcl: areas (name kind box, um), groups (name area mix point, um) and cells\
    (name master group lower left, um, orientation)"
foreach area $areas {
    puts $plan "area [lindex $area 0] [lindex $area 1] [lmap value [lrange $area 2 5] {format %.2f [expr {$value / double($dbu)}]}]"
}
set group_index 0
set spare_area 0.0
foreach point $points {
    lassign $point area kind x y
    set group [format "spare_g%03d" [incr group_index]]
    set spare_area [expr {$spare_area + [lindex [place_spare_group $block $group $area $kind $x $y $plan] 0]}]
}
close $plan
set flops [clock_spare_flops $block]
hold_spares $block 0
puts "spare: $group_index groups, [llength [spare_insts $block]] cells ($flops flops), [format %.0f $spare_area] um2"

# RESULT
# The starting utilization counts taps with the cells, as the floorplan does.
lassign [row_utilization $block] cells rows utilization
puts [format "spare: starting utilization %.2f%% without the spare cells, %.2f%% with them" \
    [expr {100.0 * ($cells - $spare_area) / $rows}] [expr {100.0 * $utilization}]]
write_db $::env(BUILD_DIR)/spare.odb
puts "spare: [expr {[clock seconds] - $stage_start}] s"
