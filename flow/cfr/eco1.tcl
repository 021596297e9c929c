set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/cfr/settings.tcl
set stage_input $::env(ECO_BASE_DB)
set timing_corners $repair_corners
set clock_tree_built 1
source $flow_dir/lib/setup.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/scan.tcl
set reports $::env(BUILD_DIR)/reports
set_placement_padding -masters $tie_cell -left 1 -right 1
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
source $::env(ECO_PATCH)

# ECO SETTINGS
set eco_window 80.0                        ;# um around the register file's sticky flops for new cells
set eco_anchor_pattern {^u_registers\.u_file\.(phase_error_flag|table[12]_error)}
set eco_keep_pattern {__s?e?df|__s?dlclkp_|^sky130_sram_|__conb_}
set eco_tap_buffers {__buf_\d+$}           ;# repair and port buffers, not hold delays
set eco_tap_slack 1.0                      ;# ns of setup slack that a tap keeps in hand for the new loads
set eco_tap_buffer sky130_fd_sc_hd__buf_2

# START STATE
# Every cell of the start database, with its master and place, so that the stage can name what it removed,
# resized or moved.
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_count [dict size $start_cells]
set touched {}

proc eco_net {block reference} {
    global touched
    lassign $reference kind name pin
    switch -- $kind {
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
        }
        driver {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: the layout has no cell $name"
            }
            set net [tap_net $block $name $inst $pin]
        }
        sibling {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: the layout has no cell $name"
            }
            set net [[$inst findITerm $pin] getNet]
        }
        port {
            set net [[$block findBTerm $name] getNet]
        }
        default {
            error "eco: no net for $reference"
        }
    }
    dict set touched [$net getName] $net
    return $net
}

# TAPS
# A register or port that the layout has buffered is joined where its buffer tree comes nearest to the register
# file, so that the new loads neither slow its driver nor cross the die on a new wire. A point of the tree with less
# setup slack than eco_tap_slack in release 1.0's own timing is not loaded: the new loads hang on a buffer of their
# own beside it.
proc pin_slack {iterm} {
    set inst [$iterm getInst]
    set cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == [[$iterm getMTerm] getName]"]
    set slack [get_property $pin slack_max]
    return [expr {$slack eq "INF" || $slack eq "" ? 1e6 : $slack}]
}

proc tap_candidates {net} {
    global eco_tap_buffers anchor_x anchor_y
    set found {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue candidate]
        set driver [$candidate getFirstOutput]
        if {$driver ne "NULL"} {
            set box [[$driver getInst] getBBox]
            set distance [expr {abs([$box xCenter] - $anchor_x) + abs([$box yCenter] - $anchor_y)}]
            lappend found [list $distance [pin_slack $driver] $candidate]
        }
        foreach iterm [$candidate getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp $eco_tap_buffers [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return [lsort -real -index 0 $found]
}

proc choose_tap {net} {
    global eco_tap_slack
    set candidates [tap_candidates $net]
    foreach candidate $candidates {
        lassign $candidate distance slack tap
        if {$slack >= $eco_tap_slack} {
            return [list $tap 0 $slack]
        }
    }
    lassign [lindex $candidates 0] distance slack tap
    return [list $tap 1 $slack]
}

proc tap_net {block name inst pin} {
    global taps eco_registers
    set key "$name/$pin"
    if {[dict exists $taps $key]} {
        return [dict get $taps $key]
    }
    if {[lsearch -index 0 -exact $eco_registers $name] < 0} {
        error "eco: no tap chosen for $key"
    }
    return [[$inst findITerm $pin] getNet]
}

# DEAD CONES
# A combinational cell whose outputs drive nothing goes, and then whatever drove only it. Registers, clock gates,
# macros and ties stay, even when they drive nothing.
proc remove_dead_cone {block net} {
    global eco_keep_pattern touched
    if {[$net getITermCount] + [$net getBTermCount] != 1} {
        return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return
    }
    set inst [$driver getInst]
    if {[regexp $eco_keep_pattern [[$inst getMaster] getName]]} {
        return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other isSpecial]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[$other getITermCount] + [$other getBTermCount] > 1} {
                return
            }
        } else {
            lappend inputs $other
        }
    }
    odb::dbInst_destroy $inst
    foreach other $inputs {
        dict set touched [$other getName] $other
        remove_dead_cone $block $other
    }
}

# ANCHOR
set anchor_x 0
set anchor_y 0
set anchors 0
foreach inst [$block getInsts] {
    if {[regexp $eco_anchor_pattern [$inst getName]]} {
        set box [$inst getBBox]
        set anchor_x [expr {$anchor_x + [$box xCenter]}]
        set anchor_y [expr {$anchor_y + [$box yCenter]}]
        incr anchors
    }
}
if {$anchors == 0} {
    error "eco: no cell matches $eco_anchor_pattern"
}
set anchor_x [expr {$anchor_x / $anchors}]
set anchor_y [expr {$anchor_y / $anchors}]
set reach [expr {round($eco_window * $dbu)}]
puts "eco1: new cells placed within $eco_window um of ([expr {$anchor_x / $dbu}], [expr {$anchor_y / $dbu}])"


# TAP POINTS
# Chosen before any edit, from release 1.0's own timing at the slow corner.
read_spef -corner slow $::env(ECO_BASE_SPEF)
set taps {}
foreach entry [concat $eco_cells $eco_registers] {
    foreach {pin reference} [lindex $entry 2] {
        lassign $reference kind name driver_pin
        if {$kind ne "driver" || [dict exists $taps "$name/$driver_pin"]} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            if {[lsearch -index 0 -exact $eco_registers $name] >= 0} {
                continue
            }
            error "eco: the layout has no cell $name"
        }
        set iterm [$inst findITerm $driver_pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "eco1_[$inst getName]_$driver_pin"]
            $iterm connect $net
        }
        dict set taps "$name/$driver_pin" $net
    }
}
set choices {}
dict for {key net} $taps {
    dict set choices $key [choose_tap $net]
}
set tap_buffers {}
dict for {key choice} $choices {
    lassign $choice tap isolate slack
    dict set touched [$tap getName] $tap
    if {!$isolate} {
        dict set taps $key $tap
        continue
    }
    set name "eco1_tap_[llength $tap_buffers]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_tap_buffer] $name]
    set output [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm A] connect $tap
    [$buffer findITerm X] connect $output
    set location [[[$tap getFirstOutput] getInst] getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    lappend tap_buffers $buffer
    dict set taps $key $output
    puts "eco1: $key joins at [$tap getName], which keeps [format %.3f $slack] ns of setup slack, through $name"
}
puts "eco1: [dict size $taps] cone inputs joined, [llength $tap_buffers] of them through a buffer of their own"

# LOCK
# Start cells stay locked through every step that places cells, and are released before the database is written.
# Fill goes first, since the tool keeps locked fill.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental

# NEW REGISTERS
# They come first, since their cones read them back. Each takes its scan twin, and the sibling's clock, reset and
# scan enable nets.
set cells [logic_cells $block]
set new_cells {}
set new_registers {}
foreach register $eco_registers {
    lassign $register name master_name connections
    if {$master_name eq "changed"} {
        continue
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco: a register $name is already in the layout"
    }
    set inst [odb::dbInst_create $block [scan_twin [[ord::get_db] findMaster $master_name]] $name]
    foreach {pin reference} $connections {
        if {[lindex $reference 0] eq "output"} {
            set net [$block findNet [lindex $reference 1]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [lindex $reference 1]]
            }
            dict set touched [$net getName] $net
            [$inst findITerm $pin] connect $net
        }
    }
    lappend new_cells $inst
    lappend new_registers $inst
}

# NEW CELLS
foreach cell $eco_cells {
    lassign $cell name master_name connections
    if {[$block findInst $name] ne "NULL"} {
        error "eco: a cell $name is already in the layout"
    }
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [eco_net $block $reference]
    }
    lappend new_cells $inst
}

# REGISTER INPUTS
# A changed register keeps its place and takes its new D, and the cone that fed its old D is swept.
foreach register $eco_registers {
    lassign $register name master_name connections
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: the layout has no register $name"
    }
    if {$master_name eq "changed"} {
        set d [$inst findITerm D]
        set old [$d getNet]
        $d disconnect
        $d connect [eco_net $block [dict get $connections D]]
        dict set touched [$old getName] $old
        remove_dead_cone $block $old
        continue
    }
    set sibling ""
    foreach {pin reference} $connections {
        if {[lindex $reference 0] eq "output"} {
            continue
        }
        if {[lindex $reference 0] eq "sibling"} {
            set sibling [lindex $reference 1]
        }
        [$inst findITerm $pin] connect [eco_net $block $reference]
    }
    [$inst findITerm SCE] connect [eco_net $block [list sibling $sibling SCE]]
}
set cells [report_growth $block eco1 "fan-in cones copied, dead gates removed" $cells]
set kept {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $start_cells [$inst getName]]} {
        lappend kept $inst
    }
}
set locked $kept
dict for {name net} $touched {
    if {[$net getITermCount] + [$net getBTermCount] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}

# PLACEMENT
# Every start cell is locked. Each new cell starts at the mean place of the cells that it connects to, held to a
# window around the register file's sticky flops, and the legaliser then finds it free sites there.
set new_names {}
foreach inst $new_cells {
    dict set new_names [$inst getName] 1
    dict set place [$inst getName] [list $anchor_x $anchor_y]
}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 20} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $new_names [$neighbour getName]]} {
                    lassign [dict get $place [$neighbour getName]] x y
                } else {
                    set box [$neighbour getBBox]
                    set x [$box xCenter]
                    set y [$box yCenter]
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count > 0} {
            set x [expr {min(max($sum_x / $count, $anchor_x - $reach), $anchor_x + $reach)}]
            set y [expr {min(max($sum_y / $count, $anchor_y - $reach), $anchor_y + $reach)}]
            dict set place [$inst getName] [list $x $y]
        }
    }
}
foreach inst $new_cells {
    lassign [dict get $place [$inst getName]] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}
detailed_placement

# SCAN
# Each new flop goes into its own chain, one of the shortest on core_clk, just ahead of the chain's flop nearest to
# it, so that the chains stay within one flop of each other.
set chain_file [open $::env(ECO_BASE_CHAINS)]
set chains {}
set chain ""
while {[gets $chain_file line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> index clock scan_in scan_out length]} {
        set chain $index
        dict set chains $chain [dict create clock $clock scan_in $scan_in scan_out $scan_out members {}]
        continue
    }
    dict with chains $chain {
        lappend members $line
    }
}
close $chain_file
set shortest ""
dict for {index entry} $chains {
    if {[dict get $entry clock] ne "core_clk"} {
        continue
    }
    set length [llength [dict get $entry members]]
    if {$shortest eq "" || $length < $shortest} {
        set shortest $length
    }
}
set free_chains {}
dict for {index entry} $chains {
    if {[dict get $entry clock] eq "core_clk" && [llength [dict get $entry members]] == $shortest} {
        lappend free_chains $index
    }
}
if {[llength $free_chains] < [llength $new_registers]} {
    error "eco: [llength $new_registers] new flops, but only [llength $free_chains] chains of $shortest flops"
}
foreach inst $new_registers {
    set box [$inst getBBox]
    set best ""
    foreach index $free_chains {
        set position 0
        foreach member [dict get $chains $index members] {
            set other [$block findInst $member]
            set other_box [$other getBBox]
            set distance [expr {abs([$other_box xCenter] - [$box xCenter]) + abs([$other_box yCenter] - [$box yCenter])}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $index $position $other]
            }
            incr position
        }
    }
    lassign $best distance index position next
    set scd [$next findITerm SCD]
    set scan_net [$scd getNet]
    [$inst findITerm SCD] connect $scan_net
    $scd disconnect
    $scd connect [[$inst findITerm Q] getNet]
    dict set touched [$scan_net getName] $scan_net
    dict with chains $index {
        set members [linsert $members $position [$inst getName]]
    }
    set free_chains [lsearch -all -inline -not -exact $free_chains $index]
    puts "eco1: [$inst getName] into chain $index ahead of [$next getName], [expr {$distance / $dbu}] um away"
}
set chain_file [open $::env(BUILD_DIR)/scan_chains.txt w]
puts $chain_file "# from flow/cfr/eco1.tcl: 'chain INDEX CLOCK SCAN_IN SCAN_OUT LENGTH', then its flops from scan in on"
dict for {index entry} $chains {
    dict with entry {
        puts $chain_file "chain $index $clock $scan_in $scan_out [llength $members]"
        foreach member $members {
            puts $chain_file $member
        }
    }
}
close $chain_file

# ROUTING
# Every net on a new cell or on a pin that changed loses its wires and is routed again.
foreach inst [concat $new_cells $tap_buffers] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
proc route_again {nets} {
    global reports bottom_layer top_layer
    set destroyed 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    global_route -end_incremental -congestion_report_file $reports/eco1_congestion.rpt
    global_connect
    detailed_route -output_drc $reports/eco1_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1
    return $destroyed
}
set touched_nets [dict values $touched]
set destroyed 0
foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
global_route -end_incremental -congestion_report_file $reports/eco1_congestion.rpt
puts "eco1: [llength $touched_nets] nets touched, wires of $destroyed removed"

# REPAIR ON GLOBAL ROUTES
# The copied cells come with the sizes that synthesis gave them, for wires that it could only estimate. They are
# sized and buffered on the global routes first, with start cells held, so that the rounds on extracted wires below
# only finish the work.
estimate_parasitics -global_routing
report_corner_timing eco1_global $reports/eco1_global_timing.rpt
foreach inst $locked {
    $inst setDoNotTouch 1
}
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set cells [report_growth $block eco1 "slew and load repair on global routes" $cells]
repair_timing -setup -setup_margin $eco_setup_margin
set cells [report_growth $block eco1 "setup repair on global routes" $cells]
foreach inst $locked {
    $inst setDoNotTouch 0
}
detailed_placement
set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] && [lsearch -exact $new_cells $inst] < 0} {
        lappend new_cells $inst
    }
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend nets [$iterm getNet]
            }
        }
    }
}
route_again $nets

# ANTENNAS
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    global_route -start_incremental
    set before [logic_cells $block]
    repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
    set cells [report_growth $block eco1 "antenna repair" $cells]
    set diode_nets {}
    foreach inst [$block getInsts] {
        if {![dict exists $start_cells [$inst getName]] && [[$inst getMaster] getName] eq $diode_cell} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                    lappend diode_nets [$iterm getNet]
                }
            }
        }
    }
    route_again $diode_nets
}

# TIMING ROUNDS
# Each round extracts both repair corners and repairs what misses the margins of the release's own ECO stage. Start
# cells are held, so that repair adds buffers and sizes only new cells, and only what a round adds or resizes moves.
for {set round 1} {$round <= $eco_rounds} {incr round} {
    foreach corner $timing_corners {
        extract_parasitics -ext_model_file $::env([dict get $corner_rules $corner])
        write_spef $::env(BUILD_DIR)/eco1_$corner.spef
    }
    foreach corner $timing_corners {
        read_spef -corner $corner $::env(BUILD_DIR)/eco1_$corner.spef
    }
    puts "eco1: round $round"
    report_corner_timing eco1 $reports/eco1_round${round}_timing.rpt
    set failing 0
    foreach corner $timing_corners {
        if {[worst_slack -max -corner $corner] < $eco_setup_margin
                || [worst_slack -min -corner $corner] < $eco_hold_margin} {
            set failing 1
        }
    }
    if {!$failing && ![near_limits $slew_margin $cap_margin]} {
        break
    }
    foreach inst $locked {
        $inst setDoNotTouch 1
    }
    global_route -start_incremental
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    set cells [report_growth $block eco1 "slew and load repair" $cells]
    repair_timing -setup -setup_margin $eco_setup_margin
    set cells [report_growth $block eco1 "setup repair" $cells]
    repair_timing -hold -hold_margin $eco_hold_margin
    set cells [report_growth $block eco1 "hold repair" $cells]
    foreach inst $locked {
        $inst setDoNotTouch 0
    }
    set changed {}
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend nets [$iterm getNet]
            }
        }
    }
    set destroyed [route_again $nets]
    puts "eco1: round $round, [llength $changed] cells added or resized, wires of $destroyed nets routed again"
    if {[check_antennas] > 0} {
        global_route -start_incremental
        repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
        set cells [report_growth $block eco1 "antenna repair" $cells]
        route_again {}
    }
}

filler_placement $fill_cells
global_connect
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# CHANGES
# Start cells that the ECO removed, resized or moved, by name, for the sign-off's frozen check.
set removed {}
set resized {}
set moved {}
set fill_changed 0
dict for {name entry} $start_cells {
    lassign $entry master location orient
    set inst [$block findInst $name]
    if {[lsearch -exact $fill_cells $master] >= 0} {
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
            incr fill_changed
        }
    } elseif {$inst eq "NULL"} {
        lappend removed [list $name $master]
    } elseif {[[$inst getMaster] getName] ne $master} {
        lappend resized [list $name $master [[$inst getMaster] getName]]
    } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        lappend moved [list $name $master]
    }
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && [lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} {
        incr added
    }
}
set changes [open $::env(BUILD_DIR)/eco1_changes.txt w]
puts $changes "# from flow/cfr/eco1.tcl: start cells that the ECO removed, resized or moved, then the new registers"
puts $changes "# fill is placed again after the ECO: $fill_changed start fill cells removed, resized or moved"
foreach entry $removed {
    puts $changes "removed [lindex $entry 0] [lindex $entry 1]"
}
foreach entry $resized {
    puts $changes "resized [lindex $entry 0] [lindex $entry 1] [lindex $entry 2]"
}
foreach entry $moved {
    puts $changes "moved [lindex $entry 0] [lindex $entry 1]"
}
foreach inst $new_registers {
    puts $changes "register [$inst getName] [[$inst getMaster] getName]"
}
close $changes
puts "eco1: $added cells added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved,\
    fill placed again ($fill_changed start fill cells changed)"

# RESULT
report_row_utilization $block eco1
write_db $::env(BUILD_DIR)/eco.odb
puts "eco1: [expr {[clock seconds] - $stage_start}] s"
