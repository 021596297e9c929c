# CLOCK TRIAL: SPARE FLOPS ON THE LEAVES
# A trial of the clock tree stage, not part of the release flow: release 1.5's stage (cts.tcl) with the spare flops
# taken off the clock while the tree is built, and each hung after it on the nearest leaf buffer of the ungated
# core_clk tree. A leaf buffer drives registers or SRAM clock pins only; buffers that drive other tree cells, and
# every buffer behind a clock gate, are never taken. Run 030 tried the same with a search that took upper buffers
# too and hung spare flops six levels below the port; this trial keeps to the leaves.
source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] clock.tcl]

# The spare flops' clock pins, disconnected.
proc trial_unclock_spare_flops {block} {
    global spare_clock_pin
    set pins {}
    foreach inst [spare_insts $block] {
        set clock [$inst findITerm $spare_clock_pin]
        if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
            $clock disconnect
            lappend pins $clock
        }
    }
    if {[llength $pins] == 0} {
        error "trial: no spare flop has a clock"
    }
    return $pins
}

# The leaf buffers of the ungated tree below the trunk: reached from the trunk's end through buffers only, and
# driving no buffer, inverter or clock gate.
proc trial_ungated_leaves {block} {
    set leaves {}
    set front [list [trunk_end_net $block]]
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            foreach iterm [net_loads $net] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[is_clock_gate $inst] || [$master isBlock] || [$master isSequential]
                    || [$inst getFirstOutput] eq "NULL"} {
                    continue
                }
                if {[is_upper_tree_buffer $inst]} {
                    lappend next [[$inst getFirstOutput] getNet]
                } else {
                    lappend leaves $inst
                }
            }
        }
        set front $next
    }
    if {[llength $leaves] == 0} {
        error "trial: the ungated tree has no leaf buffer"
    }
    return $leaves
}

# Each pin joins the output net of the nearest leaf; returns the largest distance in um.
proc trial_hang_on_leaves {block pins} {
    set dbu [$block getDbUnitsPerMicron]
    set leaves {}
    foreach inst [trial_ungated_leaves $block] {
        set box [$inst getBBox]
        lappend leaves [list [$box xCenter] [$box yCenter] [[$inst getFirstOutput] getNet]]
    }
    set farthest 0.0
    foreach pin $pins {
        lassign [iterm_center $pin] x y
        set best ""
        foreach leaf $leaves {
            lassign $leaf leaf_x leaf_y net
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $net]
            }
        }
        $pin connect [lindex $best 1]
        set farthest [expr {max($farthest, [lindex $best 0] / double($dbu))}]
    }
    puts [format "trial: %d spare flops hung on %d ungated leaf buffers, the farthest %.1f um away" \
        [llength $pins] [llength $leaves] $farthest]
    return [llength $pins]
}

# Release 1.5's stage with the two steps added: the flops leave the clock before the tree is built, and join the
# leaves after the long nets and keep-out moves and before the gated branches are balanced.
set trial_renames {
    {clock_tree_synthesis -buf_list} {set trial_spare_pins [trial_unclock_spare_flops $block]
puts "trial: [llength $trial_spare_pins] spare flops taken off the clock for the tree builder"
clock_tree_synthesis -buf_list}
    {balance_clock_branches $block $gates $balance_rounds placement} {trial_hang_on_leaves $block $trial_spare_pins
balance_clock_branches $block $gates $balance_rounds placement}
}
set trial_stage [replace_once [file join [file dirname [info script]] cts.tcl] \
    [list {run_r13_stage cts} "lappend r12_renames {*}\$trial_renames\nrun_r13_stage cts"]]
uplevel #0 $trial_stage
