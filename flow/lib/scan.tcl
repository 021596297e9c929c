# SCAN TWINS
# Every flop of the kit has a scan twin of the same drive, named with a leading s (dfxtp_1 and sdfxtp_1).
proc scan_twin {master} {
    if {![regexp {^(.*__)(e?df[a-z]+_[0-9]+)$} [$master getName] -> library cell]} {
        return ""
    }
    set twin [[ord::get_db] findMaster "${library}s$cell"]
    if {$twin eq "NULL"} {
        error "[$master getName] has no scan twin"
    }
    return $twin
}

# SWAP
# The twin keeps the flop's name and nets. SCE joins the scan enable, and SCD a tie cell until the chains are
# stitched.
proc scan_swap {block enable_port tie_master} {
    set enable_net [[$block findBTerm $enable_port] getNet]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] scan_tie]
    set tie_net [odb::dbNet_create $block scan_tie_low]
    [$tie findITerm LO] connect $tie_net
    set count 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [$inst getMaster]]
        if {$twin eq ""} {
            continue
        }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SCE] connect $enable_net
        [$inst findITerm SCD] connect $tie_net
        incr count
    }
    puts "scan: $count flops swapped for their scan twins"
    return $count
}

# The tie is taken off before the first global placement, which would otherwise pull every flop towards it.
proc scan_untie {block} {
    set net [$block findNet scan_tie_low]
    foreach iterm [$net getITerms] {
        $iterm disconnect
    }
    odb::dbInst_destroy [$block findInst scan_tie]
    odb::dbNet_destroy $net
}

# CLOCK TRACING
# From a clock pin back to its port, through buffers, inverters and clock gates (their CLK pin). Any other cell on
# the way leaves the source unknown.
proc clock_source {net} {
    global clock_source_cache
    set start [$net getName]
    if {[info exists clock_source_cache($start)]} {
        return $clock_source_cache($start)
    }
    set source ""
    for {set hop 0} {$hop < 100} {incr hop} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set source [$bterm getName]
            }
        }
        if {$source ne ""} {
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
            if {[llength $inputs] != 1} {
                break
            }
            set next [lindex $inputs 0]
        }
        set net [$next getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    set clock_source_cache($start) $source
    return $source
}

# ORDER
# Flops are ordered along a Hilbert curve over the die, so that any run of them along the curve is compact.
proc hilbert_index {side x y} {
    set index 0
    for {set s [expr {$side / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        set index [expr {$index + $s * $s * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# Removes cells whose outputs now drive nothing, and what drove only them.
proc remove_dead_drivers {block inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            return
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend inputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {[$net getITermCount] + [$net getBTermCount] == 0} {
            odb::dbNet_destroy $net
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [$net getITermCount] == 1 && [$net getBTermCount] == 0} {
            remove_dead_drivers $block [$driver getInst]
        }
    }
}

# STITCH
# chains: clock and chain count, in chain order. Each clock's flops are cut into runs of equal length along the
# curve. A run that would end on a synchronizer's first stage hands that flop back one place.
proc scan_stitch {block chains first_stage_pattern scan_in scan_out test_mode gate_master chain_file} {
    set die [$block getDieArea]
    set span [expr {max([$die dx], [$die dy])}]
    set side 4096
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {[$inst findITerm SCD] eq "NULL" || $clock_pin eq "NULL"} {
            continue
        }
        set source ""
        if {[$clock_pin getNet] ne "NULL"} {
            set source [clock_source [$clock_pin getNet]]
        }
        if {$source eq ""} {
            error "scan: no clock port found for [$inst getName]"
        }
        set box [$inst getBBox]
        set x [expr {int(double([$box xCenter] - [$die xMin]) * ($side - 1) / $span)}]
        set y [expr {int(double([$box yCenter] - [$die yMin]) * ($side - 1) / $span)}]
        lappend flops($source) [list [hilbert_index $side $x $y] $inst]
    }

    set test_net [[$block findBTerm $test_mode] getNet]
    set gate_master [[ord::get_db] findMaster $gate_master]
    set file [open $chain_file w]
    puts $file "# from flow/lib/scan.tcl: 'chain INDEX CLOCK SCAN_IN SCAN_OUT LENGTH', then its flops from scan in on"
    set chain 0
    foreach {clock count} $chains {
        if {![info exists flops($clock)]} {
            error "scan: no flop on $clock"
        }
        set ordered {}
        foreach entry [lsort -integer -index 0 $flops($clock)] {
            lappend ordered [lindex $entry 1]
        }
        unset flops($clock)
        set total [llength $ordered]
        for {set k 0} {$k < $count} {incr k} {
            set members [lrange $ordered [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
            set last [expr {[llength $members] - 1}]
            while {$last >= 0 && [regexp $first_stage_pattern [[lindex $members $last] getName]]} {
                incr last -1
            }
            if {$last < 0} {
                error "scan: chain $chain holds only first synchronizer stages"
            }
            set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

            # scan in to the first flop, each Q to the next SCD
            set in_name "$scan_in\[$chain\]"
            set out_name "$scan_out\[$chain\]"
            set previous [[$block findBTerm $in_name] getNet]
            foreach inst $members {
                set scd [$inst findITerm SCD]
                $scd disconnect
                $scd connect $previous
                set q [$inst findITerm Q]
                set previous [$q getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
                    $q connect $previous
                }
            }

            # the last Q, gated by test_mode, in place of the tie that drove scan_out
            set port_net [[$block findBTerm $out_name] getNet]
            set old_drivers {}
            foreach iterm [$port_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend old_drivers [$iterm getInst]
                    $iterm disconnect
                }
            }
            foreach inst $old_drivers {
                remove_dead_drivers $block $inst
            }
            set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
            [$gate findITerm A] connect $previous
            [$gate findITerm B] connect $test_net
            [$gate findITerm X] connect $port_net
            set location [[lindex $members end] getLocation]
            $gate setLocation [lindex $location 0] [lindex $location 1]
            $gate setPlacementStatus PLACED

            puts $file "chain $chain $clock $in_name $out_name [llength $members]"
            foreach inst $members {
                puts $file [string map {\\ ""} [$inst getName]]
            }
            puts "scan: chain $chain on $clock, [llength $members] flops"
            incr chain
        }
    }
    close $file
    if {[array size flops] > 0} {
        error "scan: flops on clocks without a chain: [array names flops]"
    }
}
