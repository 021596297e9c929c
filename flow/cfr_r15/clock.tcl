source [file join [file dirname [file dirname [file normalize [info script]]]] cfr_r13 clock.tcl]

# TREE CELLS
# The buffers and inverters of the core_clk tree below the trunk, through its clock gates.
proc tree_buffers {block} {
    set buffers {}
    set front [list [trunk_end_net $block]]
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            foreach iterm [net_loads $net] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[is_clock_gate $inst]} {
                    lappend next [[$inst findITerm GCLK] getNet]
                } elseif {![$master isBlock] && ![$master isSequential] && [$inst getFirstOutput] ne "NULL"} {
                    lappend buffers $inst
                    lappend next [[$inst getFirstOutput] getNet]
                }
            }
        }
        set front $next
    }
    return $buffers
}

# A buffer above the leaf level drives another buffer or a clock gate.
proc is_upper_tree_buffer {inst} {
    foreach load [net_loads [[$inst getFirstOutput] getNet]] {
        set cell [$load getInst]
        set master [$cell getMaster]
        if {[is_clock_gate $cell] || (![$master isBlock] && ![$master isSequential])} {
            return 1
        }
    }
    return 0
}

proc net_length {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [iterm_center $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set dbu [[$net getBlock] getDbUnitsPerMicron]
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# LONG TREE NETS
# A tree net longer than the limit is driven by the strongest clock buffer while the tree is built. On the routed
# layout the same swap moved its branch and doubled the skew (run 018).
proc strengthen_long_tree_nets {block limit strongest} {
    set master [[ord::get_db] findMaster $strongest]
    set changed 0
    foreach inst [tree_buffers $block] {
        if {[[$inst getMaster] getName] eq $strongest || ![regexp {__clkbuf_} [[$inst getMaster] getName]]} {
            continue
        }
        if {[net_length [[$inst getFirstOutput] getNet]] > $limit} {
            $inst swapMaster $master
            incr changed
        }
    }
    return $changed
}

# KEEP-OUT AREAS
# Buffers above the leaf level leave the south row's middle channel and the band under stage 2's lane-0 table for
# the area's exit, so that the long upper-level nets run in the centre, where the estimate holds. Leaf buffers stay
# at their registers.
proc keep_tree_out {block areas} {
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    foreach inst [tree_buffers $block] {
        if {![is_upper_tree_buffer $inst]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {[$box xCenter] / double($dbu)}]
        set y [expr {[$box yCenter] / double($dbu)}]
        foreach {name area exit} $areas {
            lassign $area x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                lassign $exit exit_x exit_y
                move_clock_cell $inst [expr {round($exit_x * $dbu)}] [expr {round($exit_y * $dbu)}]
                incr moved
                break
            }
        }
    }
    return $moved
}

proc trees_in_areas {block areas} {
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach inst [tree_buffers $block] {
        if {![is_upper_tree_buffer $inst]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {[$box xCenter] / double($dbu)}]
        set y [expr {[$box yCenter] / double($dbu)}]
        foreach {name area exit} $areas {
            lassign $area x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                incr count
            }
        }
    }
    return $count
}

# READ REGISTERS OF A MACRO PORT
# The registers that take a port's read data, through buffers and inverters only.
proc read_register_clock_pins {macro port} {
    set pins {}
    set seen [dict create]
    set front {}
    foreach iterm [$macro getITerms] {
        if {[regexp "^dout${port}\\\[" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend front [$iterm getNet]
        }
    }
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            foreach load [net_loads $net] {
                set inst [$load getInst]
                if {[dict exists $seen [$inst getName]]} {
                    continue
                }
                dict set seen [$inst getName] 1
                if {[[$inst getMaster] isSequential]} {
                    set clock [$inst findITerm CLK]
                    if {$clock ne "NULL"} {
                        lappend pins [iterm_name $clock]
                    }
                } elseif {[regexp {__(buf|inv|clkbuf|clkinv)_} [[$inst getMaster] getName]]} {
                    # Repair's load buffers on long read nets drive nothing.
                    set output [$inst getFirstOutput]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
    }
    return $pins
}

# BALANCE
# Release 1.2's balancing with the macro port gates added: a gate whose branch holds only a macro clock pin is
# balanced against the registers that take that port's read data, since the read has half a cycle from the
# falling edge. With routed wires, every net that a change touches loses its wires, to be routed again, and a late
# branch stays where it is: a level further up moved the counters' gates onto loaded nets and 0.15 ns early.
proc balance_clock_branches {block gates rounds parasitics} {
    global balance_tolerance
    set delay_count [last_index $block clk_delay_]
    for {set round 1} {$round <= $rounds} {incr round} {
        if {$parasitics eq "placement"} {
            estimate_parasitics -placement
        }
        unset_timing_derate
        set arrivals [clock_arrivals core_clk slow]
        set sinks [clock_sinks $block]

        array unset free
        array unset branch
        array unset gate_region
        array unset macro_branch
        foreach sink $sinks {
            lassign $sink name region gate kind
            if {![dict exists $arrivals $name]} {
                # Antenna diodes on routed clock nets are loads without a clock arrival.
                if {[regexp {^DIODE$} [file tail $name]]} {
                    continue
                }
                error "cts: no clock arrival at $name"
            }
            set arrival [dict get $arrivals $name]
            if {$kind eq "macro"} {
                if {$gate ne ""} {
                    lappend macro_branch([$gate getName]) [list $name $arrival]
                }
            } elseif {$gate eq ""} {
                lappend free($region) $arrival
            } else {
                lappend branch([$gate getName]) $arrival
                set box [$gate getBBox]
                set gate_region([$gate getName]) [clock_region_at [$box xCenter] [$box yCenter]]
            }
        }
        foreach region [array names free] {
            set region_mean($region) [mean $free($region)]
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set macro_of([string map {\\ ""} [$inst getName]]) $inst
            }
        }

        # Each gate's offset: against its region's free registers, or for a macro port against its read registers.
        set offsets {}
        foreach gate_name [array names branch] {
            set region $gate_region($gate_name)
            if {![info exists region_mean($region)]} {
                continue
            }
            lappend offsets $gate_name [expr {[mean $branch($gate_name)] - $region_mean($region)}] \
                "[llength $branch($gate_name)] registers of $region"
        }
        foreach gate_name [array names macro_branch] {
            if {[info exists branch($gate_name)]} {
                continue
            }
            foreach entry $macro_branch($gate_name) {
                lassign $entry pin arrival
                set macro $macro_of([file dirname $pin])
                set port [string index [file tail $pin] end]
                set readers {}
                foreach reader [read_register_clock_pins $macro $port] {
                    if {[dict exists $arrivals $reader]} {
                        lappend readers [dict get $arrivals $reader]
                    }
                }
                if {[llength $readers] == 0} {
                    error "cts: no register takes the read data of $pin"
                }
                lappend offsets $gate_name [expr {$arrival - [mean $readers]}] \
                    "[llength $readers] registers reading [file tail $pin]"
            }
        }

        set changes 0
        foreach {gate_name offset against} $offsets {
            set gate [$block findInst $gate_name]
            set clock_pin [$gate findITerm CLK]
            puts [format "cts: balance round %d, gate %s, against %s, %+.3f ns" $round $gate_name $against $offset]
            if {$offset < -$balance_tolerance} {
                set net [$clock_pin getNet]
                set buffer [delay_pin $block $clock_pin [balance_buffer [expr {-$offset}]] \
                    clk_delay_[incr delay_count]]
                unroute_nets [list $net [[$buffer findITerm X] getNet]]
                incr changes
            } elseif {$offset > $balance_tolerance && $parasitics eq "placement"} {
                set driver [[$clock_pin getNet] getFirstOutput]
                set upper NULL
                if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
                    set upper [[[$driver getInst] findITerm A] getNet]
                }
                if {$upper ne "NULL" && ![regexp {^clk_trunk_} [[$driver getInst] getName]]
                        && [$upper getFirstOutput] ne "NULL"} {
                    unroute_nets [list [$clock_pin getNet] $upper]
                    $clock_pin disconnect
                    $clock_pin connect $upper
                    incr changes
                }
            }
        }
        puts "cts: balance round $round, $changes changes"
        if {$changes == 0 || $parasitics ne "placement"} {
            break
        }
        set_placement_padding -masters $::tie_cell -left 1 -right 1
        detailed_placement
    }
    # The SDC brings the derates back. On the routed layout each corner's extraction is read again after it, since
    # the SDC's loads are timed wrongly until then.
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    if {$parasitics ne "placement"} {
        foreach corner $::timing_corners {
            read_spef -corner $corner $::env(BUILD_DIR)/eco_$corner.spef
        }
    }
    return $changes
}

# The largest number that a cell name of the prefix, or its output net's, ends in, so that new names follow it.
proc last_index {block prefix} {
    set last 0
    foreach object [concat [$block getInsts] [$block getNets]] {
        if {[regexp "^(clknet_)?${prefix}(\\d+)\$" [$object getName] -> net index] && $index > $last} {
            set last $index
        }
    }
    return $last
}

# Release 1.3's removal of clock cells that drive nothing, for the routed layout: the nets that fed them lose their
# wires, to be routed again.
proc remove_unloaded_routed_clock_cells {block} {
    set inputs {}
    foreach inst [$block getInsts] {
        if {[regexp {^(clk_delay_|clkbuf_)} [$inst getName]] && ![$inst isDoNotTouch]
                && [$inst findITerm X] ne "NULL" && [$inst findITerm A] ne "NULL"} {
            lappend inputs [[[$inst findITerm A] getNet] getName]
        }
    }
    set removed [remove_unloaded_clock_cells $block]
    if {$removed > 0} {
        set nets {}
        foreach name $inputs {
            set net [$block findNet $name]
            if {$net ne "NULL"} {
                lappend nets $net
            }
        }
        unroute_nets $nets
    }
    return $removed
}

proc unroute_nets {nets} {
    foreach net $nets {
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# LEAF SPLIT
# Release 1.3's split of slow leaf nets, moving register loads only. The copy is the leaf buffer's own cell, fed
# from the leaf buffer's input net, so that no level is added and no copy is weaker than the leaf it relieves.
proc split_slow_register_leaves {block aim} {
    set split [last_index $block clkbuf_split_]
    set count 0
    foreach inst [tree_buffers $block] {
        if {[is_upper_tree_buffer $inst] || [$inst isDoNotTouch] || [$inst findITerm X] eq "NULL"} {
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
        set registers {}
        foreach load $loads {
            if {[[[$load getInst] getMaster] isSequential] && ![[$load getInst] isDoNotTouch]} {
                lappend registers $load
            }
        }
        if {[llength $registers] < 2} {
            continue
        }
        set xs [lmap load $registers {lindex [iterm_center $load] 0}]
        set ys [lmap load $registers {lindex [iterm_center $load] 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set values [expr {$axis == 0 ? $xs : $ys}]
        set middle [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2}]
        set box [$inst getBBox]
        set own [expr {$axis == 0 ? [$box xCenter] : [$box yCenter]}]
        set far {}
        foreach load $registers value $values {
            if {($value < $middle) != ($own < $middle)} {
                lappend far $load
            }
        }
        if {[llength $far] == 0 || [llength $far] == [llength $loads]} {
            continue
        }
        unroute_nets [list $output [[$inst findITerm A] getNet]]
        set copy [clock_buffer_for $block [[$inst findITerm A] getNet] $far [[$inst getMaster] getName] \
            clkbuf_split_[incr split]]
        move_clock_cell $copy {*}[center_of [lmap load $far {iterm_center $load}]]
        incr count
    }
    return $count
}
