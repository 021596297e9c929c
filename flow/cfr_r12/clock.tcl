# CLOCK CELLS
# A new buffer that takes over every load of a net: the net then drives the buffer alone.
proc clock_buffer_before {block net master_name name} {
    set master [[ord::get_db] findMaster $master_name]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block clknet_$name]
    $output setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $output
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    return $buffer
}

# A new buffer between a net and some of its loads, named after the buffer.
proc clock_buffer_for {block net iterms master_name name} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set output [odb::dbNet_create $block clknet_$name]
    $output setSigType CLOCK
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    return $buffer
}

# The cell's lower left corner on the nearest site of a row, moved along the row to the first free place.
proc place_clock_cell {block inst x y} {
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] - 50000 || $x > [$box xMax] + 50000} {
            continue
        }
        set distance [expr {abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row]
        }
    }
    if {$best eq ""} {
        error "no row near [$inst getName]"
    }
    set row [lindex $best 1]
    set box [$row getBBox]
    set site [$row getSpacing]
    set row_y [$box yMin]
    set start [expr {[$box xMin] + round(double($x - $width / 2 - [$box xMin]) / $site) * $site}]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 12 -12 16 -16 20 -20} {
        set left [expr {$start + $step * $site}]
        if {$left < [$box xMin] || $left + $width > [$box xMax]} {
            continue
        }
        set free 1
        foreach other [$block getInsts] {
            if {$other eq $inst || [$other getPlacementStatus] eq "NONE" || [$other getPlacementStatus] eq "UNPLACED"} {
                continue
            }
            set other_box [$other getBBox]
            if {[$other_box xMin] < $left + $width && [$other_box xMax] > $left
                    && [$other_box yMin] < $row_y + [$box dy] && [$other_box yMax] > $row_y} {
                set free 0
                break
            }
        }
        if {$free} {
            $inst setOrient [$row getOrient]
            $inst setLocation $left $row_y
            $inst setPlacementStatus PLACED
            return
        }
    }
    error "no free site near [$inst getName]"
}

# A soft placement blockage round a cell, so that the global placer does not crowd its pins. A hard one would
# cover the tap cells beside it.
proc keep_rows_free {block inst margin} {
    set dbu [$block getDbUnitsPerMicron]
    set box [$inst getBBox]
    set reach [expr {round($margin * $dbu)}]
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    $blockage setSoft
}

# A cell centred on a point, for the legalizer to settle among the placed cells.
proc move_clock_cell {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc bterm_center {bterm} {
    set box [$bterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc iterm_center {iterm} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# Pin names without the escapes that the database keeps and the timer drops.
proc iterm_name {iterm} {
    return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_clock_gate {inst} {
    global clock_gate_pattern
    return [regexp $clock_gate_pattern [[$inst getMaster] getName]]
}

# The loads of a net that are inputs.
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc center_of {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

# ARRIVALS
# The latest rising clock arrival at a pin in one corner, without derates when the caller has removed them.
proc clock_arrival {pin_name corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_pins $pin_name]]
    if {![regexp {\(\S+ \^\) r \S+:(\S+)} $text -> late]} {
        error "no clock arrival read at $pin_name in the $corner corner"
    }
    return $late
}

proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# FLOORPLAN REGIONS
# Boxes in database units from the side tables and the core's middle, in the order of clock_branches.
proc set_clock_regions {block} {
    global clock_regions_boxes table_pattern macro_halo clock_centre_width
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $table_pattern [$inst getName]]} {
            set box [$inst getBBox]
            if {$inst eq "" || ![info exists west] || [$box xMin] < [$west xMin]} {
                set west $box
            }
            if {![info exists east] || [$box xMax] > [$east xMax]} {
                set east $box
            }
        }
    }
    set halo [expr {round($macro_halo * $dbu)}]
    set x0 [$core xMin]
    set x1 [expr {[$west xMax] + $halo}]
    set x4 [expr {[$east xMin] - $halo}]
    set x5 [$core xMax]
    set middle_x [expr {($x0 + $x5) / 2}]
    set x2 [expr {$middle_x - round($clock_centre_width * $dbu / 2)}]
    set x3 [expr {$middle_x + round($clock_centre_width * $dbu / 2)}]
    set y0 [$core yMin]
    set y2 [$core yMax]
    set y1 [expr {($y0 + $y2) / 2}]
    set clock_regions_boxes [list \
        west_south [list $x0 $y0 $x1 $y1] west_north [list $x0 $y1 $x1 $y2] \
        stage1_south [list $x1 $y0 $x2 $y1] stage1_north [list $x1 $y1 $x2 $y2] \
        centre_south [list $x2 $y0 $x3 $y1] centre_north [list $x2 $y1 $x3 $y2] \
        stage2_south [list $x3 $y0 $x4 $y1] stage2_north [list $x3 $y1 $x4 $y2] \
        east_south [list $x4 $y0 $x5 $y1] east_north [list $x4 $y1 $x5 $y2]]
}

proc clock_region_names {} {
    global clock_regions_boxes
    return [dict keys $clock_regions_boxes]
}

proc clock_region_at {x y} {
    global clock_regions_boxes
    foreach {region box} $clock_regions_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $region
        }
    }
    error "clock region: the point $x $y lies outside the core"
}

proc write_clock_regions {file_name} {
    global clock_regions_boxes block
    set dbu [$block getDbUnitsPerMicron]
    set file [open $file_name w]
    foreach {region box} $clock_regions_boxes {
        puts $file "$region [lmap value $box {format %.3f [expr {$value / double($dbu)}]}]"
    }
    close $file
}

# PLANNED CELLS
proc planned_clock_cells {block} {
    set names {}
    foreach inst [$block getInsts] {
        if {[regexp {^clk_(trunk|branch|tap)_} [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return $names
}

# The port net and the net behind each trunk buffer but the last.
proc trunk_nets {block} {
    set nets [list [[[$block findBTerm core_clk] getNet] getName]]
    set index 1
    while {[$block findInst clk_trunk_[expr {$index + 1}]] ne "NULL"} {
        lappend nets [[[[$block findInst clk_trunk_$index] findITerm X] getNet] getName]
        incr index
    }
    return $nets
}

proc trunk_end_net {block} {
    set last ""
    set index 0
    while {[set inst [$block findInst clk_trunk_[incr index]]] ne "NULL"} {
        set last $inst
    }
    return [[$last findITerm X] getNet]
}

# CLOCK SINKS
# Every sink below the trunk, as a list of pin name, floorplan region, clock gate (or none) and kind (register or
# macro).
proc clock_sinks {block} {
    global clock_gate_pattern
    set sinks {}
    set front [list [list [trunk_end_net $block] ""]]
    while {[llength $front] > 0} {
        set next {}
        foreach entry $front {
            lassign $entry net gate
            foreach iterm [net_loads $net] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[regexp $clock_gate_pattern [$master getName]]} {
                    lappend next [list [[$inst findITerm GCLK] getNet] $inst]
                } elseif {![$master isBlock] && ![$master isSequential] && [$inst getFirstOutput] ne "NULL"} {
                    lappend next [list [[$inst getFirstOutput] getNet] $gate]
                } else {
                    set kind [expr {[$master isBlock] ? "macro" : "register"}]
                    set region [clock_region_at {*}[iterm_center $iterm]]
                    lappend sinks [list [iterm_name $iterm] $region $gate $kind]
                }
            }
        }
        set front $next
    }
    return $sinks
}

# Rising clock arrival at every register and macro clock pin of a clock in one corner, by pin name.
proc clock_arrivals {clock corner} {
    set arrivals [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
        if {[regexp {\(\S+ \^\) r \S+:(\S+)} $text -> late]} {
            dict set arrivals [string map {\\ ""} [get_full_name $pin]] $late
        }
    }
    return $arrivals
}

# A delay buffer in front of one pin, beside its cell.
proc delay_pin {block iterm master_name name} {
    set net [$iterm getNet]
    set buffer [clock_buffer_for $block $net [list $iterm] $master_name $name]
    set box [[$iterm getInst] getBBox]
    move_clock_cell $buffer [$box xCenter] [$box yCenter]
    return $buffer
}

proc balance_clock_tree {block gates rounds} {
    global balance_tolerance balance_buffers
    set delay_count 0
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        unset_timing_derate
        set arrivals [clock_arrivals core_clk slow]
        set sinks [clock_sinks $block]

        # Means of the free registers of each region, and of each gated branch.
        array unset free
        array unset branch
        foreach sink $sinks {
            lassign $sink name region gate kind
            if {![dict exists $arrivals $name]} {
                error "cts: no clock arrival at $name"
            }
            set arrival [dict get $arrivals $name]
            if {$kind eq "macro"} {
                continue
            } elseif {$gate eq ""} {
                lappend free($region) $arrival
            } else {
                lappend branch([$gate getName]) $arrival
                set box [$gate getBBox]
                set gate_region([$gate getName]) [clock_region_at [$box xCenter] [$box yCenter]]
            }
        }
        set latest 0.0
        foreach region [array names free] {
            set region_mean($region) [mean $free($region)]
            set latest [expr {max($latest, $region_mean($region))}]
        }
        set changes 0

        foreach region [lsort [array names free]] {
            puts [format "cts: balance round %d, %-13s free registers %5d, mean %.3f ns" $round $region \
                [llength $free($region)] $region_mean($region)]
        }

        # Gated branches against the free registers of their region: a gate whose branch is late takes its clock
        # one level further up, and one whose branch is early gets a delay buffer in front of it.
        foreach gate_name [lsort [array names branch]] {
            set gate [$block findInst $gate_name]
            set region $gate_region($gate_name)
            set clock_pin [$gate findITerm CLK]
            set offset [expr {[mean $branch($gate_name)] - $region_mean($region)}]
            puts [format "cts: balance round %d, gate %s (%s), %d registers, %+.3f ns" $round $gate_name $region \
                [llength $branch($gate_name)] $offset]
            if {$offset < -$balance_tolerance} {
                delay_pin $block $clock_pin [balance_buffer [expr {-$offset}]] clk_delay_[incr delay_count]
                incr changes
            } elseif {$offset > $balance_tolerance} {
                set driver [[$clock_pin getNet] getFirstOutput]
                set upper [[[$driver getInst] findITerm A] getNet]
                if {$upper ne "NULL" && ![regexp {^clk_trunk_} [[$driver getInst] getName]]
                        && [[$upper getFirstOutput] getInst] ne "NULL"} {
                    $clock_pin disconnect
                    $clock_pin connect $upper
                    incr changes
                }
            }
        }
        puts "cts: balance round $round, $changes changes"
        if {$changes == 0} {
            break
        }
        set_placement_padding -masters $::tie_cell -left 1 -right 1
        detailed_placement
    }
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
}

# The delay buffer for a lag: the weakest that the lag covers, at about 0.3, 0.2 and 0.15 ns at the slow corner.
proc balance_buffer {lag} {
    global balance_buffers
    if {$lag > 0.25} {
        return [lindex $balance_buffers 0]
    } elseif {$lag > 0.17} {
        return [lindex $balance_buffers 1]
    }
    return [lindex $balance_buffers 2]
}
