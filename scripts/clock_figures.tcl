# INPUTS
foreach name {CLOCK_DB CLOCK_SPEF CLOCK_CORNER CLOCK_LIBS CLOCK_SDC CLOCK_MODE CLOCK_REGIONS CLOCK_OUT
              CLOCK_SLEW_LIMIT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "clock_figures: $name is not set"
    }
}
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
if {$corner ni {slow typical fast}} {
    error "clock_figures: CLOCK_CORNER is $corner, not slow, typical or fast"
}
if {$mode ni {func shift}} {
    error "clock_figures: CLOCK_MODE is $mode, not func or shift"
}
set slew_limit $::env(CLOCK_SLEW_LIMIT)
if {![string is double -strict $slew_limit] || $slew_limit <= 0} {
    error "clock_figures: CLOCK_SLEW_LIMIT is $slew_limit, not a time in ns"
}
# REGION BOXES
# One line a region: its name and its box in um, as the clock tree stage of release 1.2 writes them.
set clock_regions {}
set file [open $::env(CLOCK_REGIONS)]
foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 1]] || ![string is double -strict [lindex $line 4]]} {
        error "clock_figures: cannot read the region line '$line' of $::env(CLOCK_REGIONS)"
    }
    lappend clock_regions [lindex $line 0] [lrange $line 1 4]
}
close $file
if {[llength $clock_regions] == 0} {
    error "clock_figures: $::env(CLOCK_REGIONS) gives no clock regions"
}
set started [clock milliseconds]

# DESIGN
# One corner per run, since the timer mixes the delays of several corners in one arrival.
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_db $::env(CLOCK_DB)

# Cell centres in um by name, without the escapes that the database keeps and the timer drops.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set cell_center([string map {\\ ""} [$inst getName]]) \
        [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

# CONSTRAINTS AND PARASITICS
# The SDC takes its port budgets from the tree's mean arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

# JSON
proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

proc json_number {value} {
    if {$value eq ""} {
        return null
    }
    return [format %.5f $value]
}

# Pairs of a key and an encoded value.
proc json_object {pairs {indent ""}} {
    set members {}
    foreach {key value} $pairs {
        lappend members "$indent  [json_string $key]: $value"
    }
    if {[llength $members] == 0} {
        return "{}"
    }
    return "{\n[join $members ",\n"]\n$indent}"
}

proc json_array {items {indent ""}} {
    if {[llength $items] == 0} {
        return "\[\]"
    }
    return "\[\n$indent  [join $items ",\n$indent  "]\n$indent\]"
}

# STATISTICS
proc mean {values} {
    if {[llength $values] == 0} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# count, min, max, mean and skew of a list of arrivals
proc spread {values} {
    if {[llength $values] == 0} {
        return [list count 0 min "" max "" mean "" skew ""]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list count [llength $values] min $low max $high mean [mean $values] skew [expr {$high - $low}]]
}

proc spread_json {values indent} {
    set pairs {}
    foreach {key value} [spread $values] {
        lappend pairs $key [expr {$key eq "count" ? $value : [json_number $value]}]
    }
    return [json_object $pairs $indent]
}

# CLOCK SINKS
# Every clock pin that is a timing sink of the clock, with its kind. Clock gates are cells of the tree, not sinks.
proc clock_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set instance [$pin instance]
        set kind [expr {[get_property $instance is_macro] || [get_property $instance is_memory] ? "macro" : "register"}]
        dict set sinks [get_full_name $pin] $kind
    }
    return $sinks
}

# CLOCK TREE
# A walk from the clock port through every cell that the clock passes. A cell's level is its place on the way
# down, the root buffer being 1, and a sink's level is the number of cells above it. Each sink keeps the nearest
# gate above it.
proc clock_tree {clock sinks} {
    set cells {}
    set found {}
    set loads {}
    set nets [list [list [get_nets -of_objects [get_ports $clock]] 0 ""]]
    while {[llength $nets] > 0} {
        set next {}
        foreach entry $nets {
            lassign $entry net level gate
            foreach pin [get_pins -of_objects $net] {
                if {[get_property $pin direction] ne "input"} {
                    continue
                }
                set name [get_full_name $pin]
                if {[dict exists $sinks $name]} {
                    dict set found $name [list level $level gate $gate]
                    continue
                }
                set instance [$pin instance]
                set outputs [get_pins -of_objects $instance -filter "direction == output"]
                set output_net ""
                if {[llength $outputs] == 1} {
                    set output_net [get_nets -quiet -of_objects $outputs]
                }
                if {[get_property $instance is_sequential] && ![get_property $instance is_clock_gate]
                        || $output_net in {"" NULL}} {
                    lappend loads $name
                    continue
                }
                if {[get_property $instance is_clock_gate]} {
                    set kind gate
                } elseif {[get_property $instance is_buffer]} {
                    set kind buffer
                } elseif {[get_property $instance is_inverter]} {
                    set kind inverter
                } else {
                    set kind other
                }
                set instance_name [get_full_name $instance]
                lappend cells [list instance $instance_name cell [get_property $instance ref_name] kind $kind \
                    level [expr {$level + 1}] input $name output [get_full_name $outputs]]
                set below [expr {$kind eq "gate" ? $instance_name : $gate}]
                lappend next [list $output_net [expr {$level + 1}] $below]
            }
        }
        set nets $next
    }
    set missing {}
    foreach name [dict keys $sinks] {
        if {![dict exists $found $name]} {
            lappend missing $name
        }
    }
    if {[llength $missing] > 0} {
        error "clock_figures: the walk from $clock misses [llength $missing] of its sinks, first\
            [lindex $missing 0]"
    }
    return [list cells $cells sinks $found loads $loads]
}

# REGIONS
# The region whose box holds the centre of the sink's cell.
proc sink_region {name} {
    global clock_regions cell_center
    set instance [string map {\\ ""} [file dirname $name]]
    if {![info exists cell_center($instance)]} {
        error "clock_figures: no cell $instance in the database"
    }
    lassign $cell_center($instance) x y
    foreach {region box} $clock_regions {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return $region
        }
    }
    return ""
}

# TIMES
# The clock's rising source edge, read as the transition that it gives at the pin (a rise, or a fall behind an
# odd number of inverters); the late value, which equals the early one with the derates off.
proc rise_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 5 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early \
            fall_late]} {
        error "clock_figures: no arrival of $clock at [get_full_name $pin]"
    }
    set late [expr {$rise_late ne "---" ? $rise_late : $fall_late}]
    if {![string is double -strict $late]} {
        error "clock_figures: no arrival of $clock at [get_full_name $pin]"
    }
    return $late
}

proc pin_slew {pin} {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        error "clock_figures: no slew at [get_full_name $pin]"
    }
    return $slew
}

set core_sinks [clock_sinks core_clk]
set reg_sinks [clock_sinks reg_clk]
set core_tree [clock_tree core_clk $core_sinks]
set reg_tree [clock_tree reg_clk $reg_sinks]
puts [format "clock_figures: core_clk %d sinks, %d tree cells; reg_clk %d sinks, %d tree cells" \
    [dict size $core_sinks] [llength [dict get $core_tree cells]] [dict size $reg_sinks] \
    [llength [dict get $reg_tree cells]]]

# PARASITICS CHECK
# A SPEF of another layout leaves tree nets without parasitics, and their delays would count wires as zero.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $text "\n"] {
    dict set unannotated [string map {\\[ [ \\] ]} [string trim $line]] 1
}
foreach tree [list $core_tree $reg_tree] {
    foreach cell [dict get $tree cells] {
        if {[dict exists $unannotated [dict get $cell output]]} {
            error "clock_figures: $::env(CLOCK_SPEF) has no parasitics for [dict get $cell output]"
        }
    }
}

# GATED AND UNGATED REGISTERS
set gated_cells {}
set ungated_cells {}
set register_clock_pins {}
dict for {name sink} [dict get $core_tree sinks] {
    if {[dict get $core_sinks $name] ne "register"} {
        continue
    }
    set pin [get_pins $name]
    set instance [$pin instance]
    dict set register_clock_pins [get_full_name $instance] $pin
    if {[dict get $sink gate] ne ""} {
        lappend gated_cells $instance
    } else {
        lappend ungated_cells $instance
    }
}

# DERATED CLOCK OFFSET
# Paths between a gated and an ungated register, both ways, with the SDC's derates: setup at the slow corner and
# hold at the fast one. The offset is what the clock costs the path after pessimism removal, the late clock of one
# end against the early clock of the other. A path end gives the capture clock's latency but only the source
# latency of the launch clock, so the launch side is read at the start register's clock pin (rising edge).
set offset_side [dict get {slow max typical "" fast min} $corner]
set offset_ends {}
if {$offset_side ne ""} {
    foreach {from to} [list $gated_cells $ungated_cells $ungated_cells $gated_cells] {
        foreach end [find_timing_paths -from $from -to $to -path_delay $offset_side -group_path_count 5000 \
                -endpoint_path_count 1 -sort_by_slack] {
            set start_register [get_full_name [[$end startpoint] instance]]
            if {![dict exists $register_clock_pins $start_register]} {
                error "clock_figures: a path starts at $start_register, which is no register sink of core_clk"
            }
            set launch [get_property [dict get $register_clock_pins $start_register] arrival_${offset_side}_rise]
            if {![string is double -strict $launch]} {
                error "clock_figures: no clock arrival at $start_register"
            }
            set capture [expr {[$end target_clk_delay] * 1e9}]
            # The timer gives the credit a negative sign on hold checks.
            set crpr [expr {abs([$end crpr]) * 1e9}]
            if {$offset_side eq "max"} {
                set offset [expr {$launch - $capture - $crpr}]
            } else {
                set offset [expr {$capture - $launch - $crpr}]
            }
            lappend offset_ends [list [expr {[$end slack] * 1e9}] $offset [get_full_name [$end startpoint]] \
                [get_full_name [$end endpoint]] $launch $capture $crpr]
        }
    }
    if {[llength $offset_ends] == 0} {
        error "clock_figures: no timed path between gated and ungated registers"
    }
}
set offset_ends [lrange [lsort -real -index 0 $offset_ends] 0 4999]
set offset_worst [lrange [lsort -real -decreasing -index 1 $offset_ends] 0 4]
set offset_tightest [lrange $offset_ends 0 4]
if {[llength $offset_worst] > 0} {
    lassign [lindex $offset_worst 0] slack offset start end
    puts [format "clock_figures: %d paths between gated and ungated registers, largest clock offset %.3f ns" \
        [llength $offset_ends] $offset]
    report_checks -from [get_pins $start] -to [get_pins $end] -path_delay $offset_side \
        -format full_clock_expanded -digits 3
}

# LATENCY AND SLEW
# Every sink's arrival and slew, and the slew at each pin of the tree from the port down.
proc tree_figures {clock sinks tree} {
    global slew_limit
    set records {}
    set worst_slew 0.0
    set worst_pin ""
    set worst_register_slew 0.0
    set worst_register_pin ""
    set over {}
    set port_slew [pin_slew [get_ports $clock]]
    set tree_pins [list [list $clock $port_slew]]
    foreach cell [dict get $tree cells] {
        foreach side {input output} {
            set name [dict get $cell $side]
            lappend tree_pins [list $name [pin_slew [get_pins $name]]]
        }
    }
    dict for {name sink} [dict get $tree sinks] {
        set pin [get_pins $name]
        set arrival [rise_arrival $pin $clock]
        set slew [pin_slew $pin]
        set kind [dict get $sinks $name]
        lappend records [list pin $name kind $kind level [dict get $sink level] gate [dict get $sink gate] \
            region [sink_region $name] arrival $arrival slew $slew]
        lappend tree_pins [list $name $slew]
        if {$kind eq "register" && $slew > $worst_register_slew} {
            set worst_register_slew $slew
            set worst_register_pin $name
        }
    }
    foreach entry $tree_pins {
        lassign $entry name slew
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin $name
        }
        if {$slew > $slew_limit} {
            lappend over $entry
        }
    }
    return [list records $records tree_pins [llength $tree_pins] worst_slew $worst_slew worst_pin $worst_pin \
        worst_register_slew $worst_register_slew worst_register_pin $worst_register_pin \
        over [lsort -real -decreasing -index 1 $over]]
}

# Latency is read without derates.
unset_timing_derate
set core_figures [tree_figures core_clk $core_sinks $core_tree]
set reg_figures [tree_figures reg_clk $reg_sinks $reg_tree]

# STRUCTURE
proc structure_json {tree indent} {
    set cells_by_kind {buffer 0 inverter 0 gate 0 other 0}
    set buffers_by_level {}
    set gates {}
    foreach cell [dict get $tree cells] {
        set kind [dict get $cell kind]
        set level [dict get $cell level]
        dict incr cells_by_kind $kind
        if {$kind in {buffer inverter}} {
            dict incr buffers_by_level $level
        }
        if {$kind eq "gate"} {
            lappend gates [json_object [list instance [json_string [dict get $cell instance]] \
                cell [json_string [dict get $cell cell]] level $level] "$indent    "]
        }
    }
    set sinks_by_level {}
    set deepest 0
    dict for {name sink} [dict get $tree sinks] {
        dict incr sinks_by_level [dict get $sink level]
        set deepest [expr {max($deepest, [dict get $sink level])}]
    }
    set pairs [list levels $deepest]
    dict for {kind count} $cells_by_kind {
        lappend pairs ${kind}s $count
    }
    set buffer_pairs {}
    foreach level [lsort -integer [dict keys $buffers_by_level]] {
        lappend buffer_pairs $level [dict get $buffers_by_level $level]
    }
    set sink_pairs {}
    foreach level [lsort -integer [dict keys $sinks_by_level]] {
        lappend sink_pairs $level [dict get $sinks_by_level $level]
    }
    lappend pairs buffers_by_level [json_object $buffer_pairs "$indent  "] \
        sinks_by_level [json_object $sink_pairs "$indent  "] gate_levels [json_array $gates "$indent  "] \
        other_loads [json_array [lmap name [dict get $tree loads] {json_string $name}] "$indent  "]
    return [json_object $pairs $indent]
}

# LATENCY BY REGION
# Registers alone; the SRAM clock pins are compared with the registers of their region below.
set register_arrivals {}
set region_arrivals {}
set region_ungated {}
set gate_sinks {}
set gate_macro_pins {}
set sink_arrival {}
foreach record [dict get $core_figures records] {
    set region [dict get $record region]
    set arrival [dict get $record arrival]
    dict set sink_arrival [dict get $record pin] $arrival
    if {[dict get $record kind] ne "register"} {
        if {[dict get $record gate] ne ""} {
            dict lappend gate_macro_pins [dict get $record gate] [list [dict get $record pin] $region $arrival]
        }
        continue
    }
    lappend register_arrivals $arrival
    dict lappend region_arrivals $region $arrival
    if {[dict get $record gate] eq ""} {
        dict lappend region_ungated $region $arrival
    } else {
        dict lappend gate_sinks [dict get $record gate] [list $region $arrival]
    }
}
if {[llength $register_arrivals] == 0} {
    error "clock_figures: core_clk has no register sinks"
}
set register_spread [spread $register_arrivals]
set earliest [dict get $register_spread min]
set insertion [dict get $register_spread max]
set register_mean [dict get $register_spread mean]
set skew [dict get $register_spread skew]

set region_items {}
foreach {region patterns} $clock_regions {
    set arrivals [expr {[dict exists $region_arrivals $region] ? [dict get $region_arrivals $region] : {}}]
    set ungated [expr {[dict exists $region_ungated $region] ? [dict get $region_ungated $region] : {}}]
    set pairs [list name [json_string $region]]
    foreach {key value} [spread $arrivals] {
        lappend pairs $key [expr {$key eq "count" ? $value : [json_number $value]}]
    }
    lappend pairs ungated_count [llength $ungated] ungated_mean [json_number [mean $ungated]]
    lappend region_items [json_object $pairs "      "]
}

# READ DATA
# The registers whose D pins an SRAM output bus reaches through buffers and inverters alone, and every other load
# met on the way.
proc read_data {macro bus} {
    set registers {}
    set others {}
    set unconnected 0
    set dead_ends 0
    set nets {}
    foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
        if {![regexp {^(\w+)\[\d+\]$} [get_property $pin lib_pin_name] -> name] || $name ne $bus} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} {
            incr unconnected
            continue
        }
        lappend nets $net
    }
    set seen {}
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            set net_name [get_full_name $net]
            if {[dict exists $seen $net_name]} {
                continue
            }
            dict set seen $net_name 1
            foreach load [get_pins -of_objects $net -filter "direction == input"] {
                set instance [$load instance]
                set output_nets {}
                foreach output [get_pins -of_objects $instance -filter "direction == output"] {
                    set output_net [get_nets -quiet -of_objects $output]
                    if {$output_net ni {"" NULL}} {
                        lappend output_nets $output_net
                    }
                }
                # Antenna diodes and the load buffers of repair drive nothing, so the data ends there.
                if {[llength $output_nets] == 0 && ![get_property $instance is_sequential]} {
                    incr dead_ends
                } elseif {[get_property $instance is_buffer] || [get_property $instance is_inverter]} {
                    lappend next {*}$output_nets
                } elseif {[get_property $instance is_sequential] && ![get_property $instance is_clock_gate]
                        && [get_property $load lib_pin_name] eq "D"} {
                    dict set registers [get_full_name $instance] $instance
                } else {
                    lappend others "[get_full_name $load] ([get_property $instance ref_name])"
                }
            }
        }
        set nets $next
    }
    return [list registers $registers others $others unconnected $unconnected dead_ends $dead_ends]
}

# GATED BRANCHES
# Each gate's sinks against the ungated registers of the region that holds most of them. A gate of SRAM clock pins
# is compared with the registers that take the read data of those ports instead, because that read has half a cycle
# from the falling edge and its branch holds no registers.
set branch_items {}
foreach cell [dict get $core_tree cells] {
    if {[dict get $cell kind] ne "gate"} {
        continue
    }
    set gate [dict get $cell instance]
    if {[dict exists $gate_macro_pins $gate]} {
        set pins [dict get $gate_macro_pins $gate]
        set counts {}
        set buses {}
        set register_arrivals_of_branch {}
        set register_names {}
        set others {}
        set unconnected 0
        set dead_ends 0
        foreach entry $pins {
            lassign $entry pin_name region
            dict incr counts $region
            set pin [get_pins $pin_name]
            if {![regexp {^clk(\d+)$} [get_property $pin lib_pin_name] -> port]} {
                error "clock_figures: $gate drives $pin_name, which is no SRAM port clock"
            }
            set macro [$pin instance]
            lappend buses [json_string "[get_full_name $macro]/dout$port"]
            set data [read_data $macro dout$port]
            lappend others {*}[dict get $data others]
            incr unconnected [dict get $data unconnected]
            incr dead_ends [dict get $data dead_ends]
            dict for {register_name register} [dict get $data registers] {
                if {$register_name in $register_names} {
                    continue
                }
                set clock_arrival ""
                foreach input [get_pins -of_objects $register -filter "direction == input"] {
                    if {[dict exists $sink_arrival [get_full_name $input]]} {
                        set clock_arrival [dict get $sink_arrival [get_full_name $input]]
                    }
                }
                if {$clock_arrival eq ""} {
                    lappend others "$register_name (no core_clk sink)"
                    continue
                }
                lappend register_names $register_name
                lappend register_arrivals_of_branch $clock_arrival
            }
        }
        set region ""
        set most 0
        dict for {name count} $counts {
            if {$count > $most} {
                set region $name
                set most $count
            }
        }
        set count_pairs {}
        dict for {name count} $counts {
            lappend count_pairs $name $count
        }
        set branch_mean [mean [lmap entry $pins {lindex $entry 2}]]
        set read_mean [mean $register_arrivals_of_branch]
        set difference [expr {$read_mean ne "" ? $branch_mean - $read_mean : ""}]
        set register_sinks [expr {[dict exists $gate_sinks $gate] ? [llength [dict get $gate_sinks $gate]] : 0}]
        set read_json [json_object [list buses [json_array $buses "          "] \
            registers [llength $register_names] register_mean [json_number $read_mean] unconnected $unconnected \
            dead_ends $dead_ends others [json_array [lmap other $others {json_string $other}] "          "] \
            register_names [json_array [lmap name $register_names {json_string $name}] "          "]] "        "]
        lappend branch_items [json_object [list gate [json_string $gate] level [dict get $cell level] \
            region [json_string $region] sinks [llength $pins] regions [json_object $count_pairs "        "] \
            mean [json_number $branch_mean] register_sinks $register_sinks read_data $read_json \
            difference [json_number $difference]] "      "]
        continue
    }
    set entries [expr {[dict exists $gate_sinks $gate] ? [dict get $gate_sinks $gate] : {}}]
    set counts {}
    foreach entry $entries {
        dict incr counts [lindex $entry 0]
    }
    set region ""
    set most 0
    dict for {name count} $counts {
        if {$count > $most} {
            set region $name
            set most $count
        }
    }
    set branch_mean [mean [lmap entry $entries {lindex $entry 1}]]
    set ungated_mean [expr {[dict exists $region_ungated $region] ? [mean [dict get $region_ungated $region]] : ""}]
    set difference [expr {$branch_mean ne "" && $ungated_mean ne "" ? $branch_mean - $ungated_mean : ""}]
    set count_pairs {}
    dict for {name count} $counts {
        lappend count_pairs $name $count
    }
    lappend branch_items [json_object [list gate [json_string $gate] level [dict get $cell level] \
        region [json_string $region] sinks [llength $entries] regions [json_object $count_pairs "        "] \
        mean [json_number $branch_mean] ungated_mean [json_number $ungated_mean] \
        difference [json_number $difference]] "      "]
}

# SRAM CLOCK PINS
set macro_items {}
foreach record [dict get $core_figures records] {
    if {[dict get $record kind] ne "macro"} {
        continue
    }
    set region [dict get $record region]
    set arrival [dict get $record arrival]
    set region_mean [expr {[dict exists $region_arrivals $region] ? [mean [dict get $region_arrivals $region]] : ""}]
    lappend macro_items [json_object [list pin [json_string [dict get $record pin]] region [json_string $region] \
        level [dict get $record level] arrival [json_number $arrival] register_mean [json_number $region_mean] \
        difference [json_number [expr {$region_mean ne "" ? $arrival - $region_mean : ""}]]] "      "]
}

# SLEW
proc slew_json {figures indent} {
    global slew_limit
    set over_items [lmap entry [dict get $figures over] {
        json_object [list pin [json_string [lindex $entry 0]] slew [json_number [lindex $entry 1]]] "$indent    "
    }]
    return [json_object [list limit [json_number $slew_limit] pins [dict get $figures tree_pins] \
        worst [json_number [dict get $figures worst_slew]] worst_pin [json_string [dict get $figures worst_pin]] \
        worst_register [json_number [dict get $figures worst_register_slew]] \
        worst_register_pin [json_string [dict get $figures worst_register_pin]] \
        over_count [llength [dict get $figures over]] over [json_array $over_items "$indent  "]] $indent]
}

# OFFSET
set offset_json null
if {$offset_side ne ""} {
    set path_lists {}
    foreach paths [list $offset_worst $offset_tightest] {
        lappend path_lists [json_array [lmap entry $paths {
            lassign $entry slack offset start end launch capture crpr
            json_object [list start [json_string $start] end [json_string $end] offset [json_number $offset] \
                slack [json_number $slack] launch_latency [json_number $launch] \
                capture_latency [json_number $capture] crpr [json_number $crpr]] "        "
        }] "      "]
    }
    set offset_json [json_object [list check [json_string [dict get {max setup min hold} $offset_side]] \
        paths [llength $offset_ends] worst [json_number [lindex $offset_worst 0 1]] \
        worst_paths [lindex $path_lists 0] tightest_paths [lindex $path_lists 1]] "    "]
}

# SINKS AND CELLS
set sink_items [lmap record [dict get $core_figures records] {
    json_object [list pin [json_string [dict get $record pin]] kind [json_string [dict get $record kind]] \
        level [dict get $record level] gate [json_string [dict get $record gate]] \
        region [json_string [dict get $record region]] arrival [json_number [dict get $record arrival]] \
        slew [json_number [dict get $record slew]]] "      "
}]
set cell_items [lmap cell [dict get $core_tree cells] {
    json_object [list instance [json_string [dict get $cell instance]] cell [json_string [dict get $cell cell]] \
        kind [json_string [dict get $cell kind]] level [dict get $cell level]] "      "
}]

# REG_CLK
set reg_arrivals {}
foreach record [dict get $reg_figures records] {
    if {[dict get $record kind] eq "register"} {
        lappend reg_arrivals [dict get $record arrival]
    }
}

# OUTPUT
set core_json [json_object [list \
    structure [structure_json $core_tree "    "] \
    latency [json_object [list registers [llength $register_arrivals] insertion [json_number $insertion] \
        earliest [json_number $earliest] skew [json_number $skew] mean [json_number $register_mean] \
        regions [json_array $region_items "    "]] "    "] \
    gated_branches [json_array $branch_items "    "] \
    macros [json_array $macro_items "    "] \
    slew [slew_json $core_figures "    "] \
    offset $offset_json \
    cells [json_array $cell_items "    "] \
    sinks [json_array $sink_items "    "]] "  "]
set reg_json [json_object [list \
    structure [structure_json $reg_tree "    "] \
    latency [spread_json $reg_arrivals "    "] \
    slew [slew_json $reg_figures "    "]] "  "]
set file [open $::env(CLOCK_OUT).tmp w]
puts $file [json_object [list layout [json_string $::env(CLOCK_DB)] spef [json_string $::env(CLOCK_SPEF)] \
    sdc [json_string $::env(CLOCK_SDC)] corner [json_string $corner] mode [json_string $mode] \
    clocks [json_object [list core_clk $core_json reg_clk $reg_json] "  "]]]
close $file
file rename -force $::env(CLOCK_OUT).tmp $::env(CLOCK_OUT)

set deepest [tcl::mathfunc::max {*}[lmap record [dict get $core_figures records] {dict get $record level}]]
puts [format "clock_figures: %s %s, core_clk %d levels, insertion %.3f ns, register skew %.3f ns, worst slew %.3f ns" \
    $corner $mode $deepest $insertion $skew [dict get $core_figures worst_slew]]
puts "clock_figures: [expr {([clock milliseconds] - $started) / 1000}] s"
