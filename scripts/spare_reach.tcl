# SETTINGS
# REACH_STEP cells times the final layout in BUILD_DIR at the slow corner and writes its cells, the floor and the
# commonest driver to REACH_DIR. REACH_STEP fix then times a metal fix on that driver in a small test layout.
set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/cfr_r12/settings.tcl
set step $::env(REACH_STEP)
set out_dir $::env(REACH_DIR)
file mkdir $out_dir
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}
foreach lib $::env(LAYOUT_LIBS) {
    read_liberty $lib
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc write_table {path header rows} {
    set file [open $path.tmp w]
    puts $file [join $header \t]
    foreach row $rows {
        puts $file [join $row \t]
    }
    close $file
    file rename -force $path.tmp $path
}

# Pins whose slack is not a data path's own: clock pins carry the worst slack of everything they clock, the scan pins
# are held by case analysis, and the asynchronous pins have recovery checks.
set skipped_pins {CLK GATE_N RESET_B SET_B SCD SCE}

if {$step eq "cells"} {
    # LAYOUT
    set layout_dir $::env(BUILD_DIR)
    read_db $layout_dir/final.odb
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # TIMING
    # The SDC takes its port budgets from the registers' mean clock arrival, which needs the extracted clock wires,
    # and its port loads need the SPEF read again after them.
    read_spef $layout_dir/final_slow.spef
    set clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    read_spef $layout_dir/final_slow.spef
    puts [format "reach: worst setup slack %.3f ns at the slow corner" [worst_slack -max]]

    # FLOOR
    set rows {}
    set core [$block getCoreArea]
    lappend rows [list core [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
        [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
    lappend rows [list halo $macro_halo $macro_halo $macro_halo $macro_halo]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend rows [list [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    write_table $out_dir/floor.tsv {name x0 y0 x1 y1} $rows

    # CRITICAL CONES
    # Each group is the registers whose names match and the combinational cells of their one-cycle fan-in. The
    # allocator's own gates are named after the lane, not the allocator, so the cone finds them and a name cannot.
    set critical_registers {
        allocation    {^u_stage[12]\.u_lane[01]\.u_allocator\.}
        sum           {^u_stage[12]\.u_lane[01]\.u_sum\.}
        register_file {^u_registers\.u_file\.}
    }
    write_table $out_dir/cones.tsv {group pattern} [concat [lmap {group pattern} $critical_registers {list $group $pattern}] \
        [list [list skipped_pins $skipped_pins]]]
    set group_of [dict create]
    foreach {group pattern} $critical_registers {
        set front {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isSequential] && [regexp $pattern [$inst getName]]} {
                if {![dict exists $group_of [$inst getName]]} {
                    dict set group_of [$inst getName] $group
                }
                lappend front $inst
            }
        }
        set seen [dict create]
        while {[llength $front] > 0} {
            set next {}
            foreach inst $front {
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $skipped_pins} {
                        continue
                    }
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                        continue
                    }
                    foreach driver [$net getITerms] {
                        if {![$driver isOutputSignal]} {
                            continue
                        }
                        set source [$driver getInst]
                        set master [$source getMaster]
                        if {[$master isSequential] || [$master isBlock] || [dict exists $seen [$source getName]]} {
                            continue
                        }
                        dict set seen [$source getName] 1
                        if {![dict exists $group_of [$source getName]]} {
                            dict set group_of [$source getName] $group
                        }
                        lappend next $source
                    }
                }
            }
            set front $next
        }
    }

    # CELLS
    # Every placed cell with logic: its centre and the worst setup slack at its pins. A register also gets the slack
    # at its data pin, which sign-off reports per endpoint.
    set rows {}
    set drivers [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || ![$inst isPlaced]} {
            continue
        }
        set name [$inst getName]
        set worst INF
        set endpoint {}
        foreach iterm [$inst getITerms] {
            set pin_name [[$iterm getMTerm] getName]
            if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || $pin_name in $skipped_pins} {
                continue
            }
            set pin [sta::find_pin $name/$pin_name]
            if {$pin eq "NULL" || [get_property $pin is_clock]} {
                continue
            }
            set slack [get_property $pin slack_max]
            if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
                set worst $slack
            }
            if {[$master isSequential] && $pin_name eq "D"} {
                set endpoint $slack
            }
            if {[$iterm isOutputSignal] && [llength [[$iterm getNet] getITerms]] > 1} {
                dict lappend drivers [$master getName] $iterm
            }
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set group -
        if {[dict exists $group_of $name]} {
            set group [dict get $group_of $name]
        }
        lappend rows [list $name [$master getName] [format %.3f $x] [format %.3f $y] $worst $endpoint $group]
    }
    write_table $out_dir/cells.tsv {name master x y slack endpoint_slack group} $rows
    puts "reach: [llength $rows] logic cells, [dict size $group_of] in the critical cones"

    # COMMONEST DRIVER
    # The master that drives the most signal nets stands for the original driver of a fix. Its typical net is
    # taken from the layout: fanout, span and load, and the slew at its first input.
    set census {}
    dict for {master iterms} $drivers {
        lappend census [list $master [llength $iterms]]
    }
    set census [lsort -integer -decreasing -index 1 $census]
    write_table $out_dir/drivers.tsv {master nets} $census
    set driver [lindex $census 0 0]
    set fanouts {}
    set spans {}
    set loads {}
    set slews {}
    foreach iterm [dict get $drivers $driver] {
        set net [$iterm getNet]
        set box [$net getTermBBox]
        lappend fanouts [expr {[llength [$net getITerms]] - 1}]
        lappend spans [expr {([$box dx] + [$box dy]) / double($dbu)}]
        lappend loads [get_property [sta::find_net [$net getName]] capacitance]
        set inst [$iterm getInst]
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend slews [get_property [sta::find_pin [$inst getName]/[[$input getMTerm] getName]] slew_max]
                break
            }
        }
    }
    set master [[ord::get_db] findMaster $driver]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT" && ![info exists input_pin]} {
            set input_pin [$mterm getName]
        }
        if {[$mterm getIoType] eq "OUTPUT" && ![info exists output_pin]} {
            set output_pin [$mterm getName]
        }
    }

    # WIRE
    # The fix's wire takes the capacitance of the layout's own extraction, per um of span, from the two-pin nets
    # that span 100 um or more. The rules' estimate gave half of it in the test layout. Resistance is met2's and
    # met3's from the technology LEF; it adds under 15 ps at 400 um.
    set per_um {}
    foreach net [$block getNets] {
        set iterms [$net getITerms]
        if {[$net getSigType] ne "SIGNAL" || [llength $iterms] != 2 || [llength [$net getBTerms]] > 0} {
            continue
        }
        set box [$net getTermBBox]
        set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
        if {$span < 100.0} {
            continue
        }
        set pins 0.0
        foreach iterm $iterms {
            if {[$iterm isInputSignal]} {
                set port [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] liberty_port]
                set pins [expr {$pins + [get_property $port capacitance]}]
            }
        }
        lappend per_um [expr {([get_property [sta::find_net [$net getName]] capacitance] - $pins) / $span}]
    }
    set_wire_rc -signal -layers {met2 met3}
    set wire_r [expr {[rsz::wire_signal_resistance [sta::cmd_corner]] * 1e-9}]
    write_table $out_dir/driver.tsv {master input output nets fanout span_um load_pf input_slew_ns wire_kohm_um \
        wire_pf_um wire_nets} [list [list $driver $input_pin $output_pin [llength $fanouts] [median $fanouts] \
            [median $spans] [median $loads] [median $slews] [format %.6g $wire_r] [format %.6g [median $per_um]] \
            [llength $per_um]]]
    puts [format "reach: commonest driver %s (%d nets), wire %.3f fF and %.3f ohm a micron" $driver \
        [llength $fanouts] [expr {[median $per_um] * 1000}] [expr {$wire_r * 1000}]]
}

if {$step eq "fix"} {
    # TEST LAYOUT
    # One chain per case: the driver with its typical fanout, and in each fix case a spare gate d um east of the
    # driver on the driver's net, loaded by inverters at its own place. The wires take the layout's own resistance
    # and capacitance a micron.
    foreach lef $::env(LAYOUT_LEFS) {
        read_lef $lef
    }
    set file [open $out_dir/driver.tsv]
    gets $file
    lassign [split [gets $file] \t] driver input_pin output_pin nets fanout span load input_slew wire_r wire_c
    close $file
    set spare_load 0.022                       ;# pF at the spare gate's output
    set load_cell sky130_fd_sc_hd__inv_2
    set spares {sky130_fd_sc_hd__nand2_1 sky130_fd_sc_hd__nand2_2}
    set distances {}
    for {set d 0} {$d <= 400} {incr d 10} {
        lappend distances $d
    }
    set load_pin_cap [get_property [get_lib_pins */$load_cell/A] capacitance]
    set spare_loads [expr {max(1, round($spare_load / $load_pin_cap))}]

    set cases {{base - 0}}
    foreach spare $spares {
        foreach d $distances {
            lappend cases [list fix $spare $d]
        }
    }
    set verilog [open $out_dir/fix.v w]
    puts $verilog "module spare_fix ();"
    set index 0
    foreach case $cases {
        lassign $case kind spare d
        puts $verilog "  wire source_$index, net_$index, out_$index;"
        puts $verilog "  $driver driver_$index (.${input_pin}(source_$index), .${output_pin}(net_$index));"
        for {set k 0} {$k < $fanout} {incr k} {
            puts $verilog "  $load_cell sink_${index}_$k (.A(net_$index));"
        }
        if {$kind eq "fix"} {
            puts $verilog "  $spare spare_$index (.A(net_$index), .Y(out_$index));"
            for {set k 0} {$k < $spare_loads} {incr k} {
                puts $verilog "  $load_cell load_${index}_$k (.A(out_$index));"
            }
        }
        incr index
    }
    puts $verilog "endmodule"
    close $verilog
    read_verilog $out_dir/fix.v
    link_design spare_fix
    set row_pitch 8.16
    initialize_floorplan -die_area [list 0 0 500 [expr {20 + $row_pitch * [llength $cases]}]] \
        -core_area [list 5 5 495 [expr {15 + $row_pitch * [llength $cases]}]] -site $site_name
    make_tracks
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # PLACEMENT
    # The sinks share the driver's typical span, half of it along x and half along y.
    proc place_at {block name x y} {
        set inst [$block findInst $name]
        set dbu [$block getDbUnitsPerMicron]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
    }
    set index 0
    foreach case $cases {
        lassign $case kind spare d
        set y [expr {10 + $row_pitch * $index}]
        place_at $block driver_$index 20 $y
        for {set k 0} {$k < $fanout} {incr k} {
            place_at $block sink_${index}_$k [expr {20 + $span / 2.0}] [expr {$y + $span / 2.0}]
        }
        if {$kind eq "fix"} {
            place_at $block spare_$index [expr {20 + $d}] $y
            for {set k 0} {$k < $spare_loads} {incr k} {
                place_at $block load_${index}_$k [expr {24 + $d}] $y
            }
        }
        incr index
    }

    # TIMING
    # The driver's input gets the layout's median slew at that pin. Sign-off derates cells and nets by 5% late.
    set ocv 0.05
    set_timing_derate -late [expr {1.0 + $ocv}] -cell_delay
    set_timing_derate -late [expr {1.0 + $ocv}] -net_delay
    set_wire_rc -signal -resistance $wire_r -capacitance $wire_c
    puts [format "reach: test wires %.3f fF and %.3f ohm a micron" \
        [expr {[rsz::wire_signal_capacitance [sta::cmd_corner]] * 1e9}] \
        [expr {[rsz::wire_signal_resistance [sta::cmd_corner]] * 1e-6}]]
    estimate_parasitics -placement
    create_clock -name launch -period 9.3006
    set sources [get_pins driver_*/$input_pin]
    set_input_delay -clock launch 0.0 $sources
    set_assigned_transition $input_slew $sources

    proc arrival {pin} {
        return [get_property [get_pins $pin] arrival_max]
    }
    set base_driver [expr {[arrival driver_0/$output_pin] - [arrival driver_0/$input_pin]}]
    set rows {}
    set index 1
    foreach case [lrange $cases 1 end] {
        lassign $case kind spare d
        set start [arrival driver_$index/$input_pin]
        set driver_out [arrival driver_$index/$output_pin]
        set spare_in [arrival spare_$index/A]
        set spare_out [arrival spare_$index/Y]
        set added [expr {$driver_out - $start - $base_driver}]
        set wire [expr {$spare_in - $driver_out}]
        set gate [expr {$spare_out - $spare_in}]
        set slew [get_property [get_pins spare_$index/A] slew_max]
        set net_load [get_property [get_nets net_$index] capacitance]
        set out_load [get_property [get_nets out_$index] capacitance]
        lappend rows [list [string map {sky130_fd_sc_hd__ {}} $spare] $d [format %.4f $added] [format %.4f $wire] \
            [format %.4f $gate] [format %.4f [expr {$added + $wire + $gate}]] [format %.4f $slew] \
            [format %.4f $net_load] [format %.4f $out_load]]
        incr index
    }
    write_table $out_dir/fix_delay.tsv {spare distance_um driver_ns wire_ns spare_ns total_ns spare_slew_ns \
        driver_load_pf spare_load_pf} $rows
    puts [format "reach: $driver driving %.4f pF at its typical fanout of $fanout, %.3f ns" \
        [get_property [get_nets net_0] capacitance] $base_driver]
}
