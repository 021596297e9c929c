# CLOCK TRIAL: SLOW UPPER NETS SPLIT
# A trial of the clock tree stage, not part of the release flow: release 1.5's stage (cts.tcl) with every upper
# tree net whose loads see more than trial_split_aim of slew at the placement estimate split in two once the long
# nets and keep-out moves are done: the loads on the far side of the net's middle, along its longer axis, move to a
# copy of the driver, fed from the driver's input net and placed at their centre. Run 030 tried this and dropped it
# for the slew and load that the copies put on the parent nets; this trial repeats it to write the per-sink tables.
source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] clock.tcl]

set trial_split_aim 0.25                 ;# ns at a load pin, slow corner, placement estimate

proc trial_split_slow_upper_nets {block aim} {
    set split [last_index $block clkbuf_upper_split_]
    set count 0
    foreach inst [tree_buffers $block] {
        if {![is_upper_tree_buffer $inst] || [$inst isDoNotTouch] || [$inst getFirstOutput] eq "NULL"} {
            continue
        }
        set output [[$inst getFirstOutput] getNet]
        set loads [net_loads $output]
        if {[llength $loads] < 2} {
            continue
        }
        set slowest 0.0
        foreach load $loads {
            set slew [get_property [get_pins [iterm_name $load]] slew_max]
            if {$slew ne "" && $slew > $slowest} {
                set slowest $slew
            }
        }
        if {$slowest <= $aim} {
            continue
        }
        set xs [lmap load $loads {lindex [iterm_center $load] 0}]
        set ys [lmap load $loads {lindex [iterm_center $load] 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set values [expr {$axis == 0 ? $xs : $ys}]
        set middle [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2}]
        set box [$inst getBBox]
        set own [expr {$axis == 0 ? [$box xCenter] : [$box yCenter]}]
        set far {}
        foreach load $loads value $values {
            if {($value < $middle) != ($own < $middle)} {
                lappend far $load
            }
        }
        if {[llength $far] == 0 || [llength $far] == [llength $loads]} {
            continue
        }
        set copy [clock_buffer_for $block [[$inst findITerm A] getNet] $far [[$inst getMaster] getName] \
            clkbuf_upper_split_[incr split]]
        move_clock_cell $copy {*}[center_of [lmap load $far {iterm_center $load}]]
        incr count
    }
    return $count
}

# Release 1.5's stage with the split added after the long nets and keep-out moves, on a fresh estimate, and before
# the gated branches are balanced.
set trial_renames {
    {balance_clock_branches $block $gates $balance_rounds placement} {estimate_parasitics -placement
puts "trial: [trial_split_slow_upper_nets $block $trial_split_aim] slow upper tree nets split"
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
estimate_parasitics -placement
balance_clock_branches $block $gates $balance_rounds placement}
}
set trial_stage [replace_once [file join [file dirname [info script]] cts.tcl] \
    [list {run_r13_stage cts} "lappend r12_renames {*}\$trial_renames\nrun_r13_stage cts"]]
uplevel #0 $trial_stage
