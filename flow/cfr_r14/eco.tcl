# NETLIST CHANGE
# Connects the spares of release 1.3's routed database as the gate list says and writes the edited DEF, whose
# touched nets the route stage wires. Nothing is placed, sized or routed here.
set script_dir [file dirname [file normalize [info script]]]
source $script_dir/gates.tcl
source $script_dir/edit.tcl
set_thread_count $::env(PNR_THREADS)
read_db $::env(ECO_START)
set block [ord::get_db_block]
set out_dir $::env(BUILD_DIR)
set insts_before [llength [$block getInsts]]

set taps [eco_taps $block]
lassign [eco_gate_list $block $taps] gates moved
set chosen [eco_choose $block $taps $gates $moved]
set plan [eco_apply $block $taps $gates $moved $chosen]
lassign $plan new_nets branches pruned
if {[llength [$block getInsts]] != $insts_before} {
    error "eco: the instance count changed"
}

# GATE LIST
# The gate list as built: each gate's spare, place and the nets of all its signal pins, those left on their tie
# net included.
set file [open $out_dir/gates.tsv w]
puts $file "gate\tkind\tfunction\tspare\tx_um\ty_um\tpins"
foreach gate $gates {
    lassign $gate name kind function pins
    set inst [dict get $chosen $name]
    set box [$inst getBBox]
    set joined {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend joined "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
        }
    }
    puts $file [join [list $name $kind $function [$inst getName] [format %.2f [eco_um [$box xMin]]] \
        [format %.2f [eco_um [$box yMin]]] [join $joined { }]] \t]
}
foreach entry $moved {
    lassign $entry name pin tap new_name
    set gate [eco_read_gate $block [string range $name end end]]
    set box [$gate getBBox]
    puts $file [join [list $name moved "input of read_data bit [string range $name end end]'s gate" [$gate getName] \
        [format %.2f [eco_um [$box xMin]]] [format %.2f [eco_um [$box yMin]]] \
        "$pin=[[[$gate findITerm $pin] getNet] getName]"] \t]
}
close $file

eco_write_plan $block $plan $out_dir/plan.json
write_db $out_dir/edit.odb
write_def $out_dir/edit.def
set touched [lsort -unique [concat $new_nets [lmap branch $branches {lindex $branch 0}] \
    [lmap entry $pruned {lindex $entry 0}]]]
puts "eco: [llength $gates] gates on spares, [llength $new_nets] new nets, [llength $branches] tapped nets,\
    [llength $pruned] pins taken off their nets, [llength $touched] nets touched"
