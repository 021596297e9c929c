# GATE LIST
# One entry a gate: name, spare kind, function, pin and net pairs, and optionally the weights of its pins in the
# choice of spares (edit.tcl), where the read path's gates must stand by read_data. A net written tap:NAME is an existing net of release 1.3, found by the query of that
# name below; any other net is new and takes the prefix eco_. Stage s sets STATUS bit 7+s. The flags' clock pins
# stay on their ungated core_clk leaves.
#
# read_data takes a new value or holds its own through one gate, whose value input bits 6 and 7 feed with their flag
# ANDed with the status read select. Bits 8 and 9 get the same term into that input, so that the hold and the
# terms that zero a write's or a refused access's read data apply to it unchanged. Synthesis left bit 8's value
# true (a22o) and bit 9's inverted (o21ai), and the gates follow each. The data pins themselves have under 1 ns of
# setup slack at the slow corner, which a gate in front of them would use up.
# Taps with a weak driver whose new loads go through a spare buffer (see the end of eco_gate_list), and the
# buffer's kind. The status write and read selects stand side by side, and the group beside them has one buf_4, so
# the read select takes an and2_1 with both inputs on it.
set eco_buffered_taps {status_write buf_4 status_read and2_1 stage1_drop_lane1 buf_4}

proc eco_gate_list {block taps} {
    global eco_buffered_taps
    set weak [dict create]
    foreach {tap kind} $eco_buffered_taps {
        set driver [eco_driver [lindex [dict get $taps $tap] 0]]
        if {$driver eq "NULL" || ![regexp {_[01]$} [eco_master [$driver getInst]]]} {
            error "eco: $tap is to be buffered, but its driver is no weak cell"
        }
        dict set weak tap:$tap 1
    }
    set gates {}
    set moved {}
    foreach stage {1 2} {
        set bit [expr {7 + $stage}]
        lappend gates \
            [list stage${stage}_none nor2_1 "no drop on either lane of stage $stage" \
                [list A tap:stage${stage}_drop_lane0 B tap:stage${stage}_drop_lane1 Y eco_stage${stage}_none]] \
            [list stage${stage}_set nand2_1 "next flag: a drop or the held flag" \
                [list A eco_stage${stage}_none B eco_stage${stage}_keep_n Y eco_stage${stage}_flag_d]] \
            [list stage${stage}_flag sdfrtp_1 "sticky peak-drop flag of stage $stage" \
                [list D eco_stage${stage}_flag_d Q eco_stage${stage}_flag RESET_B tap:core_reset SCE tap:scan_en \
                    SCD eco_stage${stage}_flag]] \
            [list stage${stage}_keep nand2_1 "low while the flag is held" \
                [list A eco_stage${stage}_flag B eco_stage${stage}_clear_n Y eco_stage${stage}_keep_n]] \
            [list stage${stage}_clear nand2_1 "low while a status write clears bit $bit" \
                [list A tap:status_write B tap:hold_data_$bit Y eco_stage${stage}_clear_n]]
    }

    foreach stage {1 2} {
        set bit [expr {7 + $stage}]
        lassign [eco_read_value $block $bit] - pin inverted
        if {$inverted} {
            # An inverted value has too little slack for a gate: the term goes into the hold side instead, which
            # passes it only while read_data loads.
            lappend gates \
                [list stage${stage}_value o21ai_1 "hold input of bit $bit, inverted, low for the flag's term" \
                    [list A1 eco_stage${stage}_read_n A2 tap:hold_select B1 tap:read_keep_$bit \
                        Y eco_stage${stage}_keep_term_n] {A2 1 B1 1 Y 3}] \
                [list stage${stage}_term inv_2 "hold input of bit $bit with the flag's term" \
                    [list A eco_stage${stage}_keep_term_n Y eco_stage${stage}_keep_term] {A 3 Y 3}] \
                [list stage${stage}_read nand2_1 "low when the flag is set and STATUS is read" \
                    [list A eco_stage${stage}_flag B tap:status_read Y eco_stage${stage}_read_n] {Y 3}]
            set moved_pin B1
            set moved_tap tap:read_keep_$bit
            set moved_net eco_stage${stage}_keep_term
        } else {
            lappend gates \
                [list stage${stage}_value inv_2 "read value of bit $bit with the flag's term" \
                    [list A eco_stage${stage}_read_n Y eco_stage${stage}_value] {Y 3}] \
                [list stage${stage}_read a21oi_1 "read value of bit $bit with the flag's term, inverted" \
                    [list A1 eco_stage${stage}_flag A2 tap:status_read B1 tap:read_value_$bit \
                        Y eco_stage${stage}_read_n] {B1 3 Y 4}]
            set moved_pin $pin
            set moved_tap tap:read_value_$bit
            set moved_net eco_stage${stage}_value
        }
        # An input of read_data bit 7+s's gate leaves its old net for the new one.
        lappend moved [list read_data_$bit $moved_pin $moved_tap $moved_net]
    }
    # A tap whose driver is a weak cell takes its new loads through one spare buffer beside its wire, which alone
    # loads it. Stage 1 lane 1's drop line (buf_1 over 240 um) and the status write and read selects (nor2_1 with
    # six and nine loads) were over their slew or load limits with their new loads hung on directly.
    set buffered {}
    foreach gate $gates {
        foreach {pin net} [lindex $gate 3] {
            if {[string match tap:* $net] && [dict exists $weak $net] && $net ni $buffered} {
                lappend buffered $net
            }
        }
    }
    set copies [lmap net $buffered {
        set name [string range $net 4 end]
        set kind [dict get $eco_buffered_taps $name]
        set pins [expr {$kind eq "and2_1" ? [list A $net B $net X eco_${name}_copy] : [list A $net X eco_${name}_copy]}]
        list ${name}_copy $kind "copy of $name for the new loads" $pins
    }]
    set gates [lmap gate $gates {
        lassign $gate name kind function pins weight
        set pins [lmap {pin net} $pins {
            list $pin [expr {$net in $buffered ? "eco_[string range $net 4 end]_copy" : $net}]
        }]
        list $name $kind $function [concat {*}$pins] {*}[expr {$weight eq "" ? {} : [list $weight]}]
    }]
    return [list [concat $copies $gates] $moved]
}

# NETLIST QUERIES
proc eco_master {inst} {
    return [[$inst getMaster] getName]
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc eco_find_inst {block prefix} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] instances start with $prefix, one expected"
    }
    return [lindex $found 0]
}

proc eco_input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Walks back through buffers and inverters to the first other cell, and counts the inversions.
proc eco_source {net} {
    set inversions 0
    for {set step 0} {$step < 40} {incr step} {
        set driver [eco_driver $net]
        if {$driver eq "NULL"} {
            return [list NULL $inversions]
        }
        set inst [$driver getInst]
        set kind [eco_master $inst]
        if {[regexp {__(clk)?inv_} $kind]} {
            incr inversions
        } elseif {![regexp {__(clk)?buf_} $kind]} {
            return [list $inst $inversions]
        }
        set net [lindex [eco_input_nets $inst] 0]
    }
    error "eco: no source within 40 buffers of [$net getName]"
}

# A lane's drop line: the net where it enters its counter's clock gate enable, and every net of the same polarity
# back through buffers and inverters to the lane's allocation logic.
proc eco_drop_line {block stage lane} {
    set counter [expr {12 + 2 * ($stage - 1) + $lane}]
    set gate [eco_find_inst $block "u_registers.u_file.gen_counter\\\[$counter\\\].u_counter.u_clock_gate.u_gate"]
    set enable [eco_driver [[$gate findITerm GATE] getNet]]
    set found {}
    foreach net [eco_input_nets [$enable getInst]] {
        lassign [eco_source $net] source inversions
        if {$source ne "NULL" && [string first "u_stage$stage.u_lane$lane." [$source getName]] == 0} {
            if {$inversions % 2} {
                error "eco: drop line [$net getName] of stage $stage lane $lane is inverted"
            }
            lappend found $net
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] drop lines of stage $stage lane $lane at counter $counter"
    }
    set chain [lindex $found 0]
    set nets [list $chain]
    set inversions 0
    while {1} {
        set inst [[eco_driver $chain] getInst]
        set kind [eco_master $inst]
        if {[regexp {__(clk)?inv_} $kind]} {
            incr inversions
        } elseif {![regexp {__(clk)?buf_} $kind]} {
            break
        }
        set chain [lindex [eco_input_nets $inst] 0]
        if {$inversions % 2 == 0} {
            lappend nets $chain
        }
    }
    return $nets
}

# The inputs of the combinational cells that drive a register's data gate.
proc eco_second_level {inst} {
    set gate [[eco_driver [[$inst findITerm D] getNet]] getInst]
    set nets {}
    foreach net [eco_input_nets $gate] {
        set driver [eco_driver $net]
        if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isSequential]} {
            lappend nets {*}[lmap input [eco_input_nets [$driver getInst]] {$input getName}]
        }
    }
    return [lsort -unique $nets]
}

# The status write decode is the one net that both regrowth flags' clear terms share.
proc eco_status_write {block} {
    set first [eco_second_level [eco_find_inst $block "u_registers.u_file.stage1_regrowth_flag"]]
    set second [eco_second_level [eco_find_inst $block "u_registers.u_file.stage2_regrowth_flag"]]
    set common [lmap name $first {expr {$name in $second ? $name : [continue]}}]
    if {[llength $common] != 1} {
        error "eco: status write decode not unique: $common"
    }
    return [$block findNet [lindex $common 0]]
}

# The status read select is the term that each regrowth flag is ANDed with on its way to read_data.
proc eco_read_partner {inst} {
    set flag [[$inst findITerm Q] getNet]
    set own [[eco_driver [[$inst findITerm D] getNet]] getInst]
    set partners {}
    foreach iterm [$flag getITerms] {
        set gate [$iterm getInst]
        if {![$iterm isInputSignal] || $gate eq $own || ![regexp {__a2[12]+o} [eco_master $gate]]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set other [string map {1 2 2 1} [string index $pin end]]
        set partner [$gate findITerm [string range $pin 0 end-1]$other]
        lappend partners [[$partner getNet] getName]
    }
    return $partners
}

proc eco_status_read {block} {
    set first [eco_read_partner [eco_find_inst $block "u_registers.u_file.stage1_regrowth_flag"]]
    set second [eco_read_partner [eco_find_inst $block "u_registers.u_file.stage2_regrowth_flag"]]
    if {[llength $first] != 1 || $first ne $second} {
        error "eco: status read select not unique: $first / $second"
    }
    return [$block findNet $first]
}

# read_data bit b is loaded through one gate: a22o (value, load, hold, Q) or o21ai (hold, inverted value,
# nand2 (Q, hold)). Returns the value net, the gate's pin and whether the value is inverted.
proc eco_read_flop {block bit} {
    return [eco_find_inst $block "u_registers.u_file.read_data\\\[$bit\\\]"]
}

proc eco_read_gate {block bit} {
    set flop [eco_read_flop $block $bit]
    return [[eco_driver [[$flop findITerm D] getNet]] getInst]
}

# For an o21ai: the hold select and the nand2 (Q, hold select) net on B1.
proc eco_read_hold {block bit} {
    set q [[[eco_read_flop $block $bit] findITerm Q] getNet]
    set keep [[[eco_read_gate $block $bit] findITerm B1] getNet]
    set inputs [eco_input_nets [[eco_driver $keep] getInst]]
    if {[llength $inputs] != 2 || $q ni $inputs} {
        error "eco: read_data\[$bit\]'s hold gate does not take its Q"
    }
    return [list [lindex [lmap net $inputs {expr {$net eq $q ? [continue] : $net}}] 0] $keep]
}

proc eco_read_value {block bit} {
    set flop [eco_read_flop $block $bit]
    set q [[$flop findITerm Q] getNet]
    set gate [eco_read_gate $block $bit]
    set kind [eco_master $gate]
    if {[string match *__a22o_* $kind]} {
        foreach pair {{A1 A2} {B1 B2}} {
            set nets [lmap pin $pair {[$gate findITerm $pin] getNet}]
            if {$q in $nets} {
                set hold [lindex $nets [expr {1 - [lsearch $nets $q]}]]
            } else {
                set load_pair $pair
            }
        }
        # The load term is the hold select's inverter input.
        set load [lindex [eco_input_nets [[eco_driver $hold] getInst]] 0]
        foreach pin $load_pair {
            set net [[$gate findITerm $pin] getNet]
            if {$net ne $load} {
                return [list $net $pin 0]
            }
        }
    } elseif {[string match *__o21ai_* $kind]} {
        lassign [eco_read_hold $block $bit] hold keep
        foreach pin {A1 A2} {
            set net [[$gate findITerm $pin] getNet]
            if {$net ne $hold} {
                return [list $net $pin 1]
            }
        }
    }
    error "eco: read_data\[$bit\] is loaded through $kind, whose value input the query does not know"
}

# A register's bit and the nets that buffers and pairs of inverters copy it to.
proc eco_copies {net} {
    set copies [list [list $net 0]]
    set found [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        lassign [lindex $copies $index] from inversions
        foreach iterm [$from getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            set kind [eco_master $inst]
            if {[regexp {__(clk)?buf_} $kind]} {
                set parity $inversions
            } elseif {[regexp {__(clk)?inv_} $kind]} {
                set parity [expr {1 - $inversions}]
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend copies [list [$output getNet] $parity]
                    if {!$parity} {
                        lappend found [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc eco_hold_data {block bit} {
    set flop [eco_find_inst $block "u_registers.u_port.hold_data\\\[$bit\\\]"]
    return [eco_copies [[$flop findITerm Q] getNet]]
}

# Nets on a pin of every non-spare register whose name starts with a prefix.
proc eco_register_pin_nets {block prefix pin} {
    set nets {}
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] != 0} {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getNet] getName] [$iterm getNet]
        }
    }
    return [dict values $nets]
}

# Nets that buffers copy from one source: a port of that name, or else the source of the first net. Any other
# net, a tie cell's for one, is an error.
proc eco_same_source {nets name} {
    set block [[lindex $nets 0] getBlock]
    set port [$block findBTerm $name]
    foreach net $nets {
        lassign [eco_source $net] source inversions
        if {$source eq "NULL"} {
            set net_at_source $net
            while {[eco_driver $net_at_source] ne "NULL"} {
                set net_at_source [lindex [eco_input_nets [[eco_driver $net_at_source] getInst]] 0]
            }
            set source [expr {$port ne "NULL" && [$port getNet] eq $net_at_source ? "port" : "NULL"}]
        } else {
            set source [$source getName]
        }
        if {$inversions % 2 || $source eq "NULL"} {
            error "eco: [$net getName] is no copy of $name"
        }
        lappend sources $source
    }
    if {[llength [lsort -unique $sources]] != 1} {
        error "eco: the $name nets come from [llength [lsort -unique $sources]] sources"
    }
    return $nets
}

# Every tap as a list of candidate nets of one signal; the branch goes to the nearest of them.
proc eco_taps {block} {
    set taps [dict create]
    foreach stage {1 2} {
        foreach lane {0 1} {
            dict set taps stage${stage}_drop_lane$lane [eco_drop_line $block $stage $lane]
        }
    }
    dict set taps status_write [list [eco_status_write $block]]
    dict set taps status_read [list [eco_status_read $block]]
    foreach bit {8 9} {
        dict set taps hold_data_$bit [eco_hold_data $block $bit]
        lassign [eco_read_value $block $bit] value - inverted
        dict set taps read_value_$bit [list $value]
        if {$inverted} {
            lassign [eco_read_hold $block $bit] hold keep
            dict set taps hold_select [list $hold]
            dict set taps read_keep_$bit [list $keep]
        }
    }
    dict set taps core_reset [eco_same_source [eco_register_pin_nets $block u_registers.u_file. RESET_B] core_reset]
    dict set taps scan_en [eco_same_source [eco_register_pin_nets $block u_registers.u_file. SCE] scan_en]
    return $taps
}
