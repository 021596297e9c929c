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
