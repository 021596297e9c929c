# SPARE CELLS
proc spare_insts {block} {
    set insts {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            lappend insts $inst
        }
    }
    return $insts
}

proc trunk_buffers_in {block box} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match clk_trunk_* [$inst getName]]} {
            set other [$inst getBBox]
            if {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin] && [$other yMin] < [$box yMax]
                    && [$other yMax] > [$box yMin]} {
                lappend found $inst
            }
        }
    }
    return $found
}

# The right end of the first interval that overlaps x0..x1, or nothing.
proc first_overlap {intervals x0 x1} {
    set end ""
    foreach interval $intervals {
        lassign $interval left right
        if {$left < $x1 && $right > $x0 && ($end eq "" || $right < $end)} {
            set end $right
        }
    }
    return $end
}

# Every input of a group but the flop's clock goes to one of the group's tie cells, low or, where the pin is active
# low, high. Each tie cell takes spare_tie_loads pins at most.
proc tie_group_inputs {block group} {
    global spare_high_pins spare_clock_pin spare_tie_loads
    set low {}
    set high {}
    set ties {}
    foreach inst [$block getInsts] {
        if {![string match ${group}_* [$inst getName]]} {
            continue
        }
        if {[[$inst getMaster] findMTerm LO] ne "NULL"} {
            lappend ties $inst
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || $pin eq $spare_clock_pin} {
                continue
            }
            if {[lsearch -exact $spare_high_pins $pin] >= 0} {
                lappend high $iterm
            } else {
                lappend low $iterm
            }
        }
    }
    set ties [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ties]
    if {[llength $low] + [llength $high] > [llength $ties] * $spare_tie_loads} {
        error "spare: $group ties [llength $low] pins low and [llength $high] high on [llength $ties] tie cells"
    }

    # The last tie cell takes the high pins and the low ones that the others leave.
    set index 0
    foreach tie $ties {
        incr index
        set room $spare_tie_loads
        if {$index == [llength $ties]} {
            set room [expr {$room - [llength $high]}]
        }
        set loads [lrange $low 0 [expr {$room - 1}]]
        set low [lrange $low $room end]
        foreach {side pins} [list LO $loads HI [expr {$index == [llength $ties] ? $high : {}}]] {
            if {[llength $pins] == 0} {
                continue
            }
            set net [odb::dbNet_create $block [$tie getName]_[string tolower $side]]
            [$tie findITerm $side] connect $net
            foreach iterm $pins {
                $iterm connect $net
            }
        }
    }
}

# Spare cells and their tie nets are kept from every repair, resizing and buffer removal. The tree builder stops
# on a flop that it may not touch, so the flops follow once the tree is built.
proc hold_spares {block with_flops} {
    set held 0
    foreach inst [spare_insts $block] {
        if {!$with_flops && [[$inst getMaster] isSequential]} {
            continue
        }
        $inst setDoNotTouch 1
        incr held
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [string match spare_* [$net getName]]} {
                $net setDoNotTouch 1
            }
        }
    }
    return $held
}

# The chains are stitched without the spare flops: each stands aside while the stitch runs and comes back with its
# place and nets.
proc stitch_without_spares {block args} {
    set aside {}
    foreach inst [spare_insts $block] {
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [[$iterm getMTerm] getName] [$net getName] [$net isDoNotTouch]
                $net setDoNotTouch 0
            }
        }
        lassign [$inst getLocation] x y
        lappend aside [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] $nets]
        odb::dbInst_destroy $inst
    }
    scan_stitch $block {*}$args
    foreach entry $aside {
        lassign $entry name master_name x y orient nets
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach {pin name held} $nets {
            [$inst findITerm $pin] connect [$block findNet $name]
        }
        foreach {pin name held} $nets {
            [$block findNet $name] setDoNotTouch $held
        }
    }
    puts "spare: [llength $aside] spare flops kept out of the scan chains"
}

# SITES IN USE
# Cells of the given placement status, and the trunk buffers' keep-outs, by row.
proc spare_sites_in_use {block statuses} {
    global rows_at used site_width row_height
    set rows_at [dict create]
    foreach row [$block getRows] {
        dict lappend rows_at [[$row getBBox] yMin] $row
    }
    set site_width [[lindex [$block getRows] 0] getSpacing]
    set row_height [[[lindex [$block getRows] 0] getBBox] dy]
    set used [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni $statuses} {
            continue
        }
        set box [$inst getBBox]
        dict lappend used [$box yMin] [list [$box xMin] [$box xMax]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && [llength [trunk_buffers_in $block $box]] == 0} {
            continue
        }
        dict for {row_y rows} $rows_at {
            if {$row_y < [$box yMax] && $row_y + $row_height > [$box yMin]} {
                dict lappend used $row_y [list [$box xMin] [$box xMax]]
            }
        }
    }
}

# CLOCK
# The spare flops are sinks of core_clk below the trunk, so the tree builder hangs each on its nearest leaf.
proc clock_spare_flops {block} {
    global spare_clock_pin
    set clock_net [trunk_end_net $block]
    set flops 0
    foreach inst [spare_insts $block] {
        set clock [$inst findITerm $spare_clock_pin]
        if {$clock ne "NULL" && [$clock getNet] eq "NULL"} {
            $clock connect $clock_net
            incr flops
        }
    }
    return $flops
}

# The run's cells from a start near the point, each stepped past sites in use, or nothing where the run leaves the
# row or spreads too far.
proc fit_run {row cells x total} {
    global used site_width
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    set start [expr {[$row_box xMin] + round(double($x - $total / 2 - [$row_box xMin]) / $site_width) * $site_width}]
    set steps {0}
    for {set step 1} {$step <= 80} {incr step} {
        lappend steps -$step $step
    }
    set intervals [expr {[dict exists $used $row_y] ? [dict get $used $row_y] : {}}]
    foreach step $steps {
        set cursor [expr {$start + $step * $site_width}]
        set spots {}
        foreach cell $cells {
            lassign $cell name master_name width
            while {[set blocker [first_overlap $intervals $cursor [expr {$cursor + $width}]]] ne ""} {
                set cursor [expr {[$row_box xMin] + int(ceil(double($blocker - [$row_box xMin]) / $site_width)) * $site_width}]
            }
            lappend spots [list $name $master_name $cursor $width]
            set cursor [expr {$cursor + $width}]
        }
        if {[lindex $spots 0 2] >= [$row_box xMin] && $cursor <= [$row_box xMax]
                && $cursor - [lindex $spots 0 2] <= $total + 30 * $site_width} {
            return $spots
        }
    }
    return ""
}

# GROUPS
# A group's cells share out over a few rows next to its point, widest first into the emptiest row, and each row's
# run is centred on the point and stepped past sites in use. A tie cell keeps a site free on both sides. Returns
# the cells' area in um2 and the centre of the group as placed.
proc place_spare_group {block group area kind x y plan} {
    global spare_mix spare_critical_swap spare_ties spare_rows tie_cell rows_at used site_width row_height
    set dbu [$block getDbUnitsPerMicron]
    set area_placed 0.0
    set masters {}
    foreach {master count} $spare_mix {
        if {$kind eq "critical" && [dict exists $spare_critical_swap $master]} {
            set master [dict get $spare_critical_swap $master]
        }
        for {set copy 0} {$copy < $count} {incr copy} {
            lappend masters $master
        }
    }
    for {set copy 0} {$copy < $spare_ties} {incr copy} {
        lappend masters $tie_cell
    }

    # rows under the point, nearest first
    set candidates {}
    dict for {row_y rows} $rows_at {
        foreach row $rows {
            set box [$row getBBox]
            if {$x >= [$box xMin] && $x <= [$box xMax]} {
                lappend candidates [list [expr {abs($row_y + $row_height / 2 - $y)}] $row]
            }
        }
    }
    set candidates [lsort -integer -index 0 $candidates]
    if {[llength $candidates] < $spare_rows} {
        error "spare: $group at [expr {$x / $dbu}] [expr {$y / $dbu}] has [llength $candidates] rows"
    }
    set group_rows [lmap entry [lrange $candidates 0 [expr {$spare_rows - 1}]] {lindex $entry 1}]

    set runs [dict create]
    set widths [dict create]
    foreach row $group_rows {
        dict set runs $row {}
        dict set widths $row 0
    }
    set sized {}
    foreach master_name $masters {
        set width [[[ord::get_db] findMaster $master_name] getWidth]
        if {$master_name eq $tie_cell} {
            incr width [expr {2 * $site_width}]
        }
        lappend sized [list $master_name $width]
    }
    set kind_index [dict create]
    foreach entry [lsort -integer -decreasing -index 1 $sized] {
        lassign $entry master_name width
        set row [lindex [lsort -integer -stride 2 -index 1 [dict get $widths]] 0]
        set short [regsub {^sky130_fd_sc_hd__} $master_name {}]
        dict incr kind_index $short
        set name ${group}_${short}_[format %c [expr {96 + [dict get $kind_index $short]}]]
        dict lappend runs $row [list $name $master_name $width]
        dict incr widths $row $width
    }

    # Each run goes to its row near the point. Where one finds no room, the whole group tries again a row or some
    # sites further off, nearest first, so that it stays together.
    set tries {}
    for {set rise 0} {$rise <= 4} {incr rise} {
        foreach shift {0 10 -10 20 -20 40 -40 60 -60 80 -80} {
            lappend tries [list [expr {abs($shift) + $rise * 10}] $rise $shift]
        }
    }
    set layout ""
    foreach try [lsort -integer -index 0 $tries] {
        lassign $try -> rise shift
        set at [expr {$x + round($shift * $dbu)}]
        set rows [lmap entry [lrange $candidates $rise [expr {$rise + $spare_rows - 1}]] {lindex $entry 1}]
        if {[llength $rows] < $spare_rows} {
            continue
        }
        set layout {}
        foreach run_row $group_rows row $rows {
            set spots [fit_run $row [dict get $runs $run_row] $at [dict get $widths $run_row]]
            if {$spots eq ""} {
                set layout ""
                break
            }
            lappend layout $row $spots
        }
        if {$layout ne ""} {
            break
        }
    }
    if {$layout eq ""} {
        error "spare: no room for $group within four rows and 80 um of its point"
    }
    set centres {}
    foreach {row spots} $layout {
        set row_y [[$row getBBox] yMin]
        foreach spot $spots {
            lassign $spot name master_name left width
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
            if {$master_name eq $tie_cell} {
                set left [expr {$left + $site_width}]
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $left $row_y
            $inst setPlacementStatus FIRM
            dict lappend used $row_y [list [lindex $spot 2] [expr {[lindex $spot 2] + $width}]]
            set area_placed [expr {$area_placed + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
            puts $plan [format "cell %s %s %s %.2f %.2f %s" $name $master_name $group [expr {$left / double($dbu)}] \
                [expr {$row_y / double($dbu)}] [$row getOrient]]
            set box [$inst getBBox]
            lappend centres [list [$box xCenter] [$box yCenter]]
        }
    }

    # The group stands where its cells are: beside a macro's halo that can be some rows from the point it was given.
    lassign [center_of $centres] x y
    puts $plan [format "group %s %s %s %.2f %.2f" $group $area $kind [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    tie_group_inputs $block $group
    return [list $area_placed $x $y]
}
