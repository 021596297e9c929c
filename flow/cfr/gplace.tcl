set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/cfr/settings.tcl
set stage_input $::env(BUILD_DIR)/floorplan.odb
source $flow_dir/lib/setup.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/report.tcl

# ADDRESS DRIVERS
# A pulse table's port 0 address and enables come through the table-access multiplexer. The multiplexer, the gates
# behind the enables and the registers that feed only them are held in a region beside the port 0 address pins, so
# that a short wire from a driver beside them sets the slew there.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc only_loads_in {net members} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $members [[$iterm getInst] getName]] < 0} {
            return 0
        }
    }
    return 1
}

set address_regions 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp $table_pattern [$inst getName]]} {
        continue
    }
    set pin_box {}
    set members {}
    set front {}
    foreach iterm [$inst getITerms] {
        if {![regexp $address_pin_pattern [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set box [$iterm getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$pin_box eq ""} {
            set pin_box $corners
        } else {
            set pin_box [list [expr {min([lindex $pin_box 0], [lindex $corners 0])}] \
                [expr {min([lindex $pin_box 1], [lindex $corners 1])}] \
                [expr {max([lindex $pin_box 2], [lindex $corners 2])}] \
                [expr {max([lindex $pin_box 3], [lindex $corners 3])}]]
        }
        set driver [driver_of [$iterm getNet]]
        if {$driver ne "" && [lsearch -exact $members [$driver getName]] < 0} {
            lappend members [$driver getName]
            lappend front $driver
        }
    }
    # Back through the combinational drivers, taking each register or gate whose loads all lie in the group.
    for {set depth 0} {$depth < $address_driver_depth} {incr depth} {
        set next {}
        foreach cell $front {
            if {[[$cell getMaster] isSequential]} {
                continue
            }
            foreach iterm [$cell getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
                    continue
                }
                set driver [driver_of [$iterm getNet]]
                if {$driver eq "" || [[$driver getMaster] isBlock] || [lsearch -exact $members [$driver getName]] >= 0} {
                    continue
                }
                if {[only_loads_in [$iterm getNet] $members]} {
                    lappend members [$driver getName]
                    lappend next $driver
                }
            }
        }
        set front $next
    }

    # The region lies outside the halo, on the macro side nearest to the pins whose box meets no blockage, such as
    # those over the channels between the macros of a row. Along a south or north edge it keeps to the macro's width.
    set macro_box [$inst getBBox]
    lassign $pin_box px0 py0 px1 py1
    set cx [expr {($px0 + $px1) / 2}]
    set cy [expr {($py0 + $py1) / 2}]
    set halo [expr {round($macro_halo * $dbu)}]
    set depth [expr {round($address_region_depth * $dbu)}]
    set reach [expr {round($address_region_reach * $dbu)}]
    set mx0 [$macro_box xMin]
    set my0 [$macro_box yMin]
    set mx1 [$macro_box xMax]
    set my1 [$macro_box yMax]
    set sides [list west [expr {$cx - $mx0}] east [expr {$mx1 - $cx}] south [expr {$cy - $my0}] north [expr {$my1 - $cy}]]
    set core [$block getCoreArea]
    set box ""
    foreach {side distance} [lsort -integer -stride 2 -index 1 $sides] {
        set wide_x0 [expr {max($mx0, $px0 - $reach)}]
        set wide_x1 [expr {min($mx1, max($px1 + $reach, $wide_x0 + 2 * $depth))}]
        switch $side {
            west {set candidate [list [expr {$mx0 - $halo - $depth}] [expr {$py0 - $reach}] [expr {$mx0 - $halo}] \
                [expr {$py1 + $reach}]]}
            east {set candidate [list [expr {$mx1 + $halo}] [expr {$py0 - $reach}] [expr {$mx1 + $halo + $depth}] \
                [expr {$py1 + $reach}]]}
            south {set candidate [list $wide_x0 [expr {$my0 - $halo - $depth}] $wide_x1 [expr {$my0 - $halo}]]}
            north {set candidate [list $wide_x0 [expr {$my1 + $halo}] $wide_x1 [expr {$my1 + $halo + $depth}]]}
        }
        set candidate [list [expr {max([lindex $candidate 0], [$core xMin])}] \
            [expr {max([lindex $candidate 1], [$core yMin])}] [expr {min([lindex $candidate 2], [$core xMax])}] \
            [expr {min([lindex $candidate 3], [$core yMax])}]]
        set blocked 0
        foreach blockage [$block getBlockages] {
            set other [$blockage getBBox]
            if {[$other xMin] < [lindex $candidate 2] && [$other xMax] > [lindex $candidate 0]
                    && [$other yMin] < [lindex $candidate 3] && [$other yMax] > [lindex $candidate 1]} {
                set blocked 1
            }
        }
        if {!$blocked && [lindex $candidate 2] > [lindex $candidate 0] && [lindex $candidate 3] > [lindex $candidate 1]} {
            set box $candidate
            break
        }
    }
    if {$box eq ""} {
        error "gplace: no side of [$inst getName] leaves room for its address drivers"
    }
    set name address_[incr address_regions]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach member $members {
        $group addInst [$block findInst $member]
    }
    puts [format "gplace: %s, %d cells held %s of %s in %.1f %.1f %.1f %.1f" $name [llength $members] $side \
        [$inst getName] {*}[lmap value $box {expr {double($value) / $dbu}}]]
}

# GLOBAL PLACEMENT
scan_untie $block
global_placement -density $place_density

# SCAN CHAINS
scan_stitch $block $scan_chains $scan_first_stage_pattern $scan_in_port $scan_out_port $scan_test_mode \
    $scan_out_gate $::env(BUILD_DIR)/scan_chains.txt
global_connect

# RESULT
report_row_utilization $block gplace
write_db $::env(BUILD_DIR)/gplace.odb
write_def $::env(BUILD_DIR)/gplace.def
puts "gplace: [expr {[clock seconds] - $stage_start}] s"
