# TRUNK BUFFERS
# In order from the clock pin.
proc trunk_buffers {block} {
    set buffers {}
    set index 0
    while {[set inst [$block findInst clk_trunk_[incr index]]] ne "NULL"} {
        lappend buffers $inst
    }
    return $buffers
}

# CLOCK GATE DRIVE
# A gate whose output edge is slower than the aim takes the strongest gate cell of its family. The tree builder
# leaves the netlist's gate cells as they are and puts the root buffer of the branch some way off.
proc sharpen_clock_gates {block aim strongest} {
    set master [[ord::get_db] findMaster $strongest]
    set changed 0
    foreach inst [$block getInsts] {
        if {![is_clock_gate $inst] || [[$inst getMaster] getName] eq $strongest} {
            continue
        }
        set output [get_pins [iterm_name [$inst findITerm GCLK]]]
        if {[get_property $output slew_max] > $aim} {
            $inst swapMaster $master
            incr changed
        }
    }
    return $changed
}

# TRUNK END
# The planned trunk ends at its last repeater on the corridor, and the tree builder's own root takes the rise to the
# core's middle. A held buffer at the middle made the builder add a root buffer of its own behind it.
proc drop_trunk_end {block record_file} {
    if {[llength [trunk_buffers $block]] < 3} {
        error "floorplan: the trunk has no repeater to end at"
    }
    set last [lindex [trunk_buffers $block] end]
    set input [[$last findITerm A] getNet]
    set output [[$last findITerm X] getNet]
    foreach iterm [net_loads $output] {
        $iterm disconnect
        $iterm connect $input
    }
    set name [$last getName]
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
    set file [open $record_file]
    set lines [split [string trimright [read $file]] "\n"]
    close $file
    set file [open $record_file w]
    puts $file [join [lsearch -all -inline -not -regexp $lines "^buffer $name "] "\n"]
    close $file
    return $name
}

# UNLOADED CLOCK CELLS
# Balancing can give a gate a delay buffer in one round and take its clock one level up in a later one, which leaves
# the delay buffer, and at times the buffer above it, driving nothing. Such cells go, from the leaves up.
proc remove_unloaded_clock_cells {block} {
    set removed 0
    while {1} {
        set unloaded {}
        foreach inst [$block getInsts] {
            if {![regexp {^(clk_delay_|clkbuf_)} [$inst getName]] || [$inst isDoNotTouch]} {
                continue
            }
            set output [[$inst findITerm X] getNet]
            if {$output eq "NULL" || [llength [net_loads $output]] == 0} {
                lappend unloaded $inst
            }
        }
        if {[llength $unloaded] == 0} {
            return $removed
        }
        foreach inst $unloaded {
            set output [[$inst findITerm X] getNet]
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
        }
    }
}

# SLOW LEAVES
# A leaf net whose registers lie far apart carries a long wire from one buffer, and routing made one such wire 23%
# slower than the tree builder's estimate: 0.20 ns at the slow corner at the far register, where sign-off read
# 0.154 ns at the typical corner against its 0.150 ns. On the routed layout, the loads of a leaf net slower than the
# aim split in two along the net's longer side: the half away from the buffer goes to a copy of it, fed from the
# same net and placed at their centre, so no level is added. Spare flops stay on their buffer. The leaf's wires
# go, to be routed again.
proc split_slow_leaves {block aim} {
    set split 0
    foreach inst [$block getInsts] {
        if {![regexp {^clkbuf_leaf_} [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        set loads [net_loads $output]
        set slowest 0.0
        foreach load $loads {
            set slew [get_property [get_pins [iterm_name $load]] slew_max]
            if {$slew ne "" && $slew > $slowest} {
                set slowest $slew
            }
        }
        if {$slowest <= $aim || [llength $loads] < 2} {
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
        set near {}
        set far {}
        foreach load $loads value $values {
            if {($value < $middle) == ($own < $middle) || [[$load getInst] isDoNotTouch]} {
                lappend near $load
            } else {
                lappend far $load
            }
        }
        if {[llength $near] == 0 || [llength $far] == 0} {
            continue
        }
        if {[$output getWire] ne "NULL"} {
            odb::dbWire_destroy [$output getWire]
        }
        set copy [clock_buffer_for $block [[$inst findITerm A] getNet] $far [[$inst getMaster] getName] \
            clkbuf_split_[incr split]]
        move_clock_cell $copy {*}[center_of [lmap load $far {iterm_center $load}]]
    }
    return $split
}
