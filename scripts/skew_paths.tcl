# INPUTS
foreach name {SKEW_SETTINGS SKEW_DB SKEW_STAGE SKEW_REGIONS SKEW_OUT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "skew_paths: $name is not set"
    }
}
set stage $::env(SKEW_STAGE)
set spef [expr {[info exists ::env(SKEW_SPEF)] ? [string trim $::env(SKEW_SPEF)] : ""}]
file mkdir $::env(SKEW_OUT)

# DESIGN AND CONSTRAINTS
# The flow's own setup at the slow corner, with the port budgets of a built tree and propagated clocks.
source $::env(SKEW_SETTINGS)
set stage_input $::env(SKEW_DB)
set timing_corners slow
set clock_tree_built 1
set flow_dir [file dirname [file dirname [file normalize [info script]]]]/flow
source $flow_dir/lib/setup.tcl

# PARASITICS
# Without a SPEF the wires are estimated from the placement as the clock tree stage does, with the rules and
# routing layers that the setup gives. The estimate is written out, so that its wires can be compared with the
# extraction's net by net.
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement -spef_file $::env(SKEW_OUT)/${stage}_estimate.spef
}

# A SPEF of another layout leaves tree nets without parasitics, whose wires would then count as nothing. The walk
# stops at any tree net whose driver is listed here.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $text "\n"] {
    dict set unannotated [string map {\\[ [ \\] ]} [string trim $line]] 1
}

# CLOCK SINKS
# Register and macro clock pins of core_clk, by the name that the timer gives.
set sink_kind {}
set derated {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set instance [$pin instance]
    set kind [expr {[get_property $instance is_macro] || [get_property $instance is_memory] ? "macro" : "register"}]
    dict set sink_kind [get_full_name $pin] $kind
    if {$kind eq "register"} {
        lappend derated [get_property $pin arrival_max_rise]
    }
}

# The stages' own logs give the register latency with the SDC's derates, which this line repeats as a check that
# the database and parasitics are read as the stage read them. Every other figure is taken without derates.
puts [format "skew_paths: %s, register latency with derates %.3f to %.3f ns" $stage \
    [tcl::mathfunc::min {*}$derated] [tcl::mathfunc::max {*}$derated]]
unset_timing_derate

# REGIONS
set regions {}
set file [open $::env(SKEW_REGIONS)]
foreach line [split [read $file] "\n"] {
    if {[llength $line] == 5} {
        lappend regions [lindex $line 0] [lrange $line 1 4]
    }
}
close $file
if {[llength $regions] == 0} {
    error "skew_paths: $::env(SKEW_REGIONS) gives no regions"
}

proc region_at {x y} {
    global regions
    foreach {name box} $regions {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return $name
        }
    }
    return ""
}

# PIN FIGURES
proc pin_name {iterm} {
    return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# A pin's own place in um. A macro's clock pin lies far from the macro's centre.
proc iterm_point {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Regions go by the cell's centre, as in the clock figures.
proc iterm_region {iterm} {
    global dbu
    set box [[$iterm getInst] getBBox]
    return [region_at [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

# Rising-edge arrival (late) and worst slew in ns. The tree holds buffers and gates alone, so the rising source edge
# is a rise at every pin.
proc pin_times {name} {
    set pin [get_pins $name]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $arrival] || ![string is double -strict $slew]} {
        error "skew_paths: no clock arrival or slew at $name"
    }
    return [list $arrival $slew]
}

proc port_times {port} {
    set pin [get_ports $port]
    return [list [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}

# Clock gates count as sequential in the database.
proc is_tree_cell {inst} {
    global clock_gate_pattern
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return 0
    }
    return [expr {![[$inst getMaster] isSequential] || [regexp $clock_gate_pattern [[$inst getMaster] getName]]}]
}

# NET FIGURES
# Wire capacitance in fF as the timer holds it, from the SPEF or the estimate. The report gives pF.
proc wire_capacitance {net_name} {
    with_output_to_variable text [list report_net -digits 5 $net_name]
    if {![regexp {Wire capacitance:\s+([0-9.eE+-]+)} $text -> value]} {
        error "skew_paths: no wire capacitance for $net_name"
    }
    return [expr {$value * 1000.0}]
}

# Routed wire length by layer in um, from the database's wires; empty before routing.
proc layer_lengths {net} {
    global dbu
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set lengths {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set segment [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $segment]} {
            set shape [$segment cget -shape]
            if {[$shape isVia]} {
                continue
            }
            set layer [[$segment cget -layer] getName]
            set before [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
            dict set lengths $layer [expr {$before + abs([$shape getDX] - [$shape getDY]) / double($dbu)}]
        }
    }
    return $lengths
}

proc bounding_half_perimeter {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] -
        [tcl::mathfunc::min {*}$ys]}]
}

# TREE WALK
# From the clock port through every buffer and gate. Each tree cell keeps its driver, level and input and output
# times; each sink its driver. A net is written once, under the cell or port that drives it.
set block [ord::get_db_block]
set port_net [[$block findBTerm core_clk] getNet]
set cell_lines {}
set sink_lines {}
set net_lines {}
set front [list [list $port_net core_clk 0]]
set register_arrivals {}
while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
        lassign $entry net driver level
        if {$driver eq "core_clk"} {
            lassign [port_times core_clk] driver_arrival driver_slew
            set bterm_box [[$block findBTerm core_clk] getBBox]
            set driver_point [list [expr {[$bterm_box xCenter] / double($dbu)}] \
                [expr {[$bterm_box yCenter] / double($dbu)}]]
        } else {
            set driver_inst [$block findInst $driver]
            set output [$driver_inst getFirstOutput]
            if {[dict exists $unannotated [pin_name $output]]} {
                error "skew_paths: no parasitics for the net of [pin_name $output]"
            }
            lassign [pin_times [pin_name $output]] driver_arrival driver_slew
            set driver_point [iterm_point $output]
        }
        # Antenna diodes load the net but are neither sinks nor tree cells.
        set loads {}
        set diodes 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[regexp {__diode_} [[[$iterm getInst] getMaster] getName]]} {
                incr diodes
            } else {
                lappend loads $iterm
            }
        }
        set points [list $driver_point]
        set farthest_delay 0.0
        set farthest_distance 0.0
        set worst_load_slew 0.0
        foreach iterm $loads {
            set name [pin_name $iterm]
            set inst [$iterm getInst]
            set point [iterm_point $iterm]
            lappend points $point
            lassign [pin_times $name] arrival slew
            set wire_delay [expr {$arrival - $driver_arrival}]
            set distance [expr {abs([lindex $point 0] - [lindex $driver_point 0]) +
                abs([lindex $point 1] - [lindex $driver_point 1])}]
            set farthest_delay [expr {max($farthest_delay, $wire_delay)}]
            set farthest_distance [expr {max($farthest_distance, $distance)}]
            set worst_load_slew [expr {max($worst_load_slew, $slew)}]
            if {[dict exists $sink_kind $name]} {
                set kind [dict get $sink_kind $name]
                lappend sink_lines [join [list $name $kind [iterm_region $iterm] {*}[lmap value $point \
                    {format %.2f $value}] [expr {$level + 1}] $driver [format %.5f $arrival] [format %.5f $slew] \
                    [format %.5f $wire_delay]] "\t"]
                if {$kind eq "register"} {
                    lappend register_arrivals $arrival
                }
                continue
            }
            if {![is_tree_cell $inst]} {
                continue
            }
            set output [$inst getFirstOutput]
            set instance [string map {\\ ""} [$inst getName]]
            if {[regexp {__(clk)?inv_} [[$inst getMaster] getName]]} {
                error "skew_paths: $instance inverts the clock, and the walk reads rising edges only"
            }
            lassign [pin_times [pin_name $output]] output_arrival output_slew
            lappend cell_lines [join [list $instance [[$inst getMaster] getName] [expr {$level + 1}] $driver \
                {*}[lmap value $point {format %.2f $value}] [iterm_region $iterm] [format %.5f $arrival] \
                [format %.5f $slew] [format %.5f $output_arrival] [format %.5f $output_slew] \
                [format %.5f $wire_delay] [string map {\\ ""} [[$output getNet] getName]]] "\t"]
            lappend next [list [$output getNet] $instance [expr {$level + 1}]]
        }
        set lengths [layer_lengths $net]
        set routed [expr {[llength $lengths] > 0 ? [tcl::mathop::+ 0 {*}[dict values $lengths]] : ""}]
        set layers [join [lmap {layer length} $lengths {format %s:%.1f $layer $length}] ","]
        set rule [expr {[$net getNonDefaultRule] eq "NULL" ? "" : [[$net getNonDefaultRule] getName]}]
        lappend net_lines [join [list [string map {\\ ""} [$net getName]] $driver $level [llength $loads] $diodes \
            [format %.3f [wire_capacitance [get_full_name [get_nets [$net getName]]]]] \
            [format %.1f [bounding_half_perimeter $points]] \
            [expr {$routed eq "" ? "" : [format %.1f $routed]}] $layers $rule [format %.5f $driver_slew] \
            [format %.5f $worst_load_slew] [format %.5f $farthest_delay] [format %.1f $farthest_distance]] "\t"]
    }
    set front $next
}
if {[llength $register_arrivals] == 0} {
    error "skew_paths: the walk from core_clk finds no register"
}
if {[llength $sink_lines] != [dict size $sink_kind]} {
    error "skew_paths: the walk from core_clk finds [llength $sink_lines] of [dict size $sink_kind] sinks"
}

# OUTPUT
proc write_table {file_name header lines} {
    set file [open $file_name.tmp w]
    puts $file [join $header "\t"]
    puts $file [join $lines "\n"]
    close $file
    file rename -force $file_name.tmp $file_name
}

set folder $::env(SKEW_OUT)
write_table $folder/${stage}_sinks.tsv {pin kind region x y level driver arrival slew wire_delay} $sink_lines
write_table $folder/${stage}_cells.tsv {instance cell level driver x y region input_arrival input_slew \
    output_arrival output_slew wire_delay output_net} $cell_lines
write_table $folder/${stage}_nets.tsv {net driver level fanout diodes wire_cap_ff bbox_um routed_um layers rule \
    driver_slew worst_load_slew farthest_wire_delay farthest_distance_um} $net_lines
puts [format "skew_paths: %s, %d tree cells, %d sinks, register latency %.3f to %.3f ns, skew %.3f ns" $stage \
    [llength $cell_lines] [llength $sink_lines] [tcl::mathfunc::min {*}$register_arrivals] \
    [tcl::mathfunc::max {*}$register_arrivals] \
    [expr {[tcl::mathfunc::max {*}$register_arrivals] - [tcl::mathfunc::min {*}$register_arrivals]}]]
puts "skew_paths: [expr {[clock seconds] - $stage_start}] s"
