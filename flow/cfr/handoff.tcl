set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/cfr/settings.tcl
set view $::env(HANDOFF_VIEW)

# ABSTRACT AND NETLISTS
if {$view eq "abstract"} {
    read_db $::env(BUILD_DIR)/final.odb
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Taps, fill and decap have no signal pin, and the first netlist leaves them out.
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signal_pins 0
            foreach mterm [$master getMTerms] {
                incr signal_pins [expr {[$mterm getSigType] ni {POWER GROUND}}]
            }
            if {$signal_pins == 0 && ![$master isBlock]} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_only $::env(HANDOFF_NETLIST)
    write_verilog $::env(HANDOFF_PHYSICAL_NETLIST)

    # ABSTRACT
    # The tool's abstract gives the outline and the signal pins with their antenna data. Its supply pins hold every
    # grid shape down to the rails and its obstructions close every layer over the pins, so both are written anew.
    set abstract $::env(HANDOFF_LEF).full
    write_abstract_lef -bloat_occupied_layers $abstract

    # SUPPLY PINS
    # The chip grid meets the top straps that span the core at their west and east ends, where sign-off puts the
    # sources, feed_inset inside each end (flow/lib/power.tcl). Each end becomes a pin twice that long, with the
    # source in its middle, and the rest of the strap an obstruction.
    set pin_length [expr {2 * $feed_inset * $dbu}]
    set core [$block getCoreArea]
    set supply_pins {}
    set obstructions {}
    foreach net_name [list $power_net $ground_net] {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $top_strap_layer} {
                    continue
                }
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
                if {[$box getDX] < 0.9 * [$core dx]} {
                    dict lappend obstructions $top_strap_layer [list $x0 $y0 $x1 $y1]
                    continue
                }
                dict lappend supply_pins $net_name [list $x0 $y0 [expr {$x0 + $pin_length}] $y1] \
                    [list [expr {$x1 - $pin_length}] $y0 $x1 $y1]
                dict lappend obstructions $top_strap_layer [list [expr {$x0 + $pin_length}] $y0 \
                    [expr {$x1 - $pin_length}] $y1]
            }
        }
        if {![dict exists $supply_pins $net_name]} {
            error "handoff: no $top_strap_layer strap spans the core on $net_name"
        }
    }

    # OBSTRUCTIONS
    # The signal layers are closed over the die but for a notch at each signal pin, one pitch wider than the pin on
    # its three inner sides, so that a chip wire can reach the pin from outside. A strip along each edge with pins is
    # split between the notches, and the rest of the die is one rectangle.
    lassign [lmap name [split $signal_layers -] {[[ord::get_db] getTech] findLayer $name}] lowest highest
    set obstruction_layers {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
        set level [$layer getRoutingLevel]
        if {$level >= [$lowest getRoutingLevel] && $level <= [$highest getRoutingLevel]} {
            lappend obstruction_layers [$layer getName]
        }
    }
    set die [$block getDieArea]
    lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1
    set notches {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set clear [$layer getPitch]
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
                if {$y0 == $die_y0} {
                    dict lappend notches [$layer getName] [list south [expr {$x0 - $clear}] [expr {$x1 + $clear}] \
                        [expr {$y1 - $die_y0 + $clear}]]
                } elseif {$y1 == $die_y1} {
                    dict lappend notches [$layer getName] [list north [expr {$x0 - $clear}] [expr {$x1 + $clear}] \
                        [expr {$die_y1 - $y0 + $clear}]]
                } elseif {$x0 == $die_x0} {
                    dict lappend notches [$layer getName] [list west [expr {$y0 - $clear}] [expr {$y1 + $clear}] \
                        [expr {$x1 - $die_x0 + $clear}]]
                } elseif {$x1 == $die_x1} {
                    dict lappend notches [$layer getName] [list east [expr {$y0 - $clear}] [expr {$y1 + $clear}] \
                        [expr {$die_x1 - $x0 + $clear}]]
                } else {
                    error "handoff: pin [$bterm getName] does not touch the die edge"
                }
            }
        }
    }
    foreach layer $obstruction_layers {
        set layer_notches [expr {[dict exists $notches $layer] ? [dict get $notches $layer] : {}}]
        set depth {south 0 north 0 west 0 east 0}
        foreach notch $layer_notches {
            lassign $notch side - - notch_depth
            dict set depth $side [expr {max([dict get $depth $side], $notch_depth)}]
        }
        dict lappend obstructions $layer [list [expr {$die_x0 + [dict get $depth west]}] \
            [expr {$die_y0 + [dict get $depth south]}] [expr {$die_x1 - [dict get $depth east]}] \
            [expr {$die_y1 - [dict get $depth north]}]]
        foreach side {south north west east} {
            set strip [dict get $depth $side]
            if {$strip == 0} {
                continue
            }
            lassign [expr {$side in {south north} ? [list $die_x0 $die_x1] : [list $die_y0 $die_y1]}] cursor end
            set side_notches [lsort -integer -index 1 [lsearch -all -inline -index 0 $layer_notches $side]]
            foreach notch [concat $side_notches [list [list $side $end $end 0]]] {
                lassign $notch - from to
                if {$from > $cursor} {
                    switch $side {
                        south {set rect [list $cursor $die_y0 $from [expr {$die_y0 + $strip}]]}
                        north {set rect [list $cursor [expr {$die_y1 - $strip}] $from $die_y1]}
                        west {set rect [list $die_x0 $cursor [expr {$die_x0 + $strip}] $from]}
                        east {set rect [list [expr {$die_x1 - $strip}] $cursor $die_x1 $from]}
                    }
                    dict lappend obstructions $layer $rect
                }
                set cursor [expr {max($cursor, $to)}]
            }
        }
    }

    # The abstract keeps its header, outline and signal pins. VIA definitions served only the old supply pins.
    set source [open $abstract]
    set lef [open $::env(HANDOFF_LEF) w]
    set skip_to ""
    set blank 0
    while {[gets $source line] >= 0} {
        set words [regexp -inline -all {\S+} $line]
        if {$skip_to ne ""} {
            if {$words eq $skip_to} {
                set skip_to ""
            }
            continue
        }
        if {[string match "VIA *" $line]} {
            set skip_to [list END [lindex $words 1]]
        } elseif {[string match "  PIN *" $line] && [dict exists $supply_pins [lindex $words 1]]} {
            set skip_to [list END [lindex $words 1]]
        } elseif {$line eq "  OBS"} {
            set skip_to END
        } elseif {[string match "END $design" $line]} {
            foreach net_name [dict keys $supply_pins] {
                set use [expr {$net_name eq $power_net ? "POWER" : "GROUND"}]
                puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT"
                puts $lef "      LAYER $top_strap_layer ;"
                foreach rect [dict get $supply_pins $net_name] {
                    puts $lef "        RECT  [join [lmap value $rect {expr {double($value) / $dbu}}]] ;"
                }
                puts $lef "    END\n  END $net_name"
            }
            puts $lef "  OBS"
            dict for {layer rects} $obstructions {
                puts $lef "    LAYER $layer ;"
                foreach rect $rects {
                    puts $lef "      RECT  [join [lmap value $rect {expr {double($value) / $dbu}}]] ;"
                }
            }
            puts $lef "  END\n$line"
        } elseif {$line ne "" || !$blank} {
            puts $lef $line
            set blank [expr {$line eq ""}]
        }
    }
    close $source
    close $lef
    file delete $abstract

    # The netlist for LVS names the supplies as ports.
    foreach net_name [list $power_net $ground_net] {
        set bterm [odb::dbBTerm_create [$block findNet $net_name] $net_name]
        $bterm setIoType INOUT
        $bterm setSigType [expr {$net_name eq $power_net ? "POWER" : "GROUND"}]
    }
    write_verilog -include_pwr_gnd $::env(HANDOFF_LVS_NETLIST)
    puts "handoff: abstract and netlists written"
    exit
}

# LIBRARIES AND LAYOUT
# One corner and one mode a session, because a model writer with several corners loaded can give the fast view the
# slow corner's clock-to-output, which hides hold misses at the top.
set corner $::env(HANDOFF_CORNER)
foreach lib $::env([dict get $corner_libs $corner]) {
    read_liberty $lib
}
read_db $::env(BUILD_DIR)/final.odb

# CONSTRAINTS
# The views are written without the ports' driving cell, which names the slow library and would be counted into
# every arc, so no input may show a slew. The tree is built, so the port budgets count from the mean clock arrival.
set ::env(CFR_TIMING_VIEW) 1
set clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BUILD_DIR)/final_$corner.spef
foreach port [all_inputs] {
    if {[get_property $port slew_max] != 0} {
        error "handoff: [get_full_name $port] has an input slew, so the constraints still set a driving cell"
    }
}

# TIMING VIEW
set view_name [file rootname [file tail $::env(HANDOFF_LIB)]]
write_timing_model -library_name $view_name $::env(HANDOFF_LIB)

# PORT TIMING
# Beside the view, the constraints' derate (their ocv), each clock's mean register latency, and each port's external
# delay and worst setup and hold slack under the mode's own constraints.
set data_inputs [all_inputs -no_clocks]
set ports [open $::env(HANDOFF_PORTS) w]
puts $ports "# cfr port timing, written by flow/cfr/handoff.tcl: $view_name, [file tail $::env(HANDOFF_SDC)],\
    final layout with final_$corner.spef"
puts $ports "derate [expr {1.0 - $ocv}] [expr {1.0 + $ocv}]"
foreach clock [all_clocks] {
    puts $ports [format "clock %s %.4f %.4f" [get_name $clock] [get_property $clock period] \
        [mean_clock_arrival [get_name $clock]]]
}
foreach port [concat $data_inputs [all_outputs]] {
    set from_to [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    with_output_to_variable path {report_checks $from_to $port -path_delay max -format full -digits 4}
    set external -
    regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]?\s*(?:input|output) external delay} $path -> external
    puts $ports [format "slack %s %s %.4f %.4f" [get_full_name $port] $external [get_property $port slack_max] \
        [get_property $port slack_min]]
}

# Then the timing that the view's arcs stand for: port delays of zero at the clock pin against either clock, no
# uncertainty and no load. Setup and hold carry the constraints' derate, while the view's delay arcs are nominal.
set_clock_uncertainty 0 [all_clocks]
set_load 0 [all_outputs]
set add {}
foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock {*}$add $data_inputs
    set_output_delay 0 -clock $clock {*}$add [all_outputs]
    set add -add_delay
}

# Each arc is a path launched and captured by one clock: setup is the period less its slack, hold its slack negated,
# and clock-to-output its arrival at the port. Paths to a recovery check (path group asynchronous) are bounded by
# set_max_delay, which the view does not keep, so their ports are only named.
foreach port $data_inputs {
    set name [get_full_name $port]
    if {[llength [find_timing_paths -from $port -path_group asynchronous]] > 0} {
        puts $ports "asynchronous $name"
    }
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set period [get_property $clock period]
        foreach side {max min} {
            foreach edge {rise fall} {
                foreach end [find_timing_paths -${edge}_from $port -path_delay $side -path_group $clock_name] {
                    if {[get_name [get_property $end startpoint_clock]] ne $clock_name} {
                        continue
                    }
                    set slack [get_property $end slack]
                    set value [expr {$side eq "max" ? $period - $slack : -$slack}]
                    puts $ports [format "%s %s %s %s %.5f %s" [dict get {max setup min hold} $side] $name $clock_name \
                        $edge $value [get_full_name [get_property $end endpoint]]]
                }
            }
        }
    }
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        foreach side {max min} {
            foreach edge {rise fall} {
                foreach end [find_timing_paths -${edge}_to $port -path_delay $side -path_group $clock_name] {
                    if {[get_name [get_property $end startpoint_clock]] ne $clock_name} {
                        continue
                    }
                    puts $ports [format "%s %s %s %s %.5f %s" [dict get {max output_max min output_min} $side] $name \
                        $clock_name $edge [get_property $end arrival] [get_full_name [get_property $end startpoint]]]
                }
            }
        }
    }
}
close $ports
puts "handoff: $view_name written"
