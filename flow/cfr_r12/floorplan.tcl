source [file join [file dirname [info script]] stage.tcl]
run_release_stage floorplan
set stage_start [clock seconds]
source $flow_dir/cfr_r12/clock.tcl

# CLOCK TRUNK PATH
# From the pin to a buffer in the middle of the corridor between the west table's halo and the macro row on the
# trunk side, then east along the corridor and up or down to the core's middle, with a buffer at most every
# trunk_leg um of the way and the last one at the middle. The table blocks every routing layer up to met4, so the
# legs have no other short way.
set table_box [$west_table getBBox]
set halo [expr {round($macro_halo * $dbu)}]
if {$trunk_side eq "south"} {
    set corridor [list [expr {$south_top + $halo}] [expr {[$table_box yMin] - $halo}]]
} else {
    set corridor [list [expr {[$table_box yMax] + $halo}] [expr {$north_bottom - $halo}]]
}
set corridor_y [expr {([lindex $corridor 0] + [lindex $corridor 1]) / 2}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set start_x [expr {[$core xMin] + round($trunk_inset * $dbu)}]
set east [expr {$middle_x - $start_x}]
set length [expr {$east + abs($middle_y - $corridor_y)}]
set legs [expr {int(ceil($length / ($trunk_leg * $dbu)))}]
set trunk_points [list [list $start_x $corridor_y]]
for {set leg 1} {$leg <= $legs} {incr leg} {
    set way [expr {$length * $leg / $legs}]
    if {$way <= $east} {
        lappend trunk_points [list [expr {$start_x + $way}] $corridor_y]
    } else {
        set rise [expr {($way - $east) * ($middle_y > $corridor_y ? 1 : -1)}]
        lappend trunk_points [list $middle_x [expr {$corridor_y + $rise}]]
    }
}
puts [format "floorplan: trunk corridor %.1f to %.1f um on the %s side of the west table" \
    [expr {[lindex $corridor 0] / double($dbu)}] [expr {[lindex $corridor 1] / double($dbu)}] $trunk_side]

# TRUNK BUFFERS
# Each buffer takes over every load of the net before it, so the last one drives all of core_clk's sinks.
create_ndr -name $trunk_ndr -width [list $trunk_horizontal_layer:$trunk_vertical_layer *2] \
    -spacing [list $trunk_horizontal_layer:$trunk_vertical_layer *2]
set net [[$block findBTerm core_clk] getNet]
assign_ndr -ndr $trunk_ndr -net [$net getName]
set index 0
foreach point $trunk_points {
    set name clk_trunk_[incr index]
    set buffer [clock_buffer_before $block $net $trunk_buffer $name]
    place_clock_cell $block $buffer {*}$point
    $buffer setPlacementStatus FIRM
    set net [[$buffer findITerm X] getNet]
    assign_ndr -ndr $trunk_ndr -net [$net getName]
    keep_rows_free $block $buffer $trunk_keepout
    set box [$buffer getBBox]
    puts [format "floorplan: %s at %.2f %.2f" $name [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}]]
}

# TRUNK LAYERS
# The clock layers bind the global router alone. Where the tool offers it, the trunk's nets are held to them in
# detailed routing too, which otherwise took the port's leg down the west edge on met2.
if {[info procs hold_net_layers] ne ""} {
    set trunk_nets [list [[$block findBTerm core_clk] getNet]]
    for {set index 1} {$index < [llength $trunk_points]} {incr index} {
        lappend trunk_nets [[[$block findInst clk_trunk_$index] findITerm X] getNet]
    }
    hold_net_layers [lmap net $trunk_nets {$net getName}] $trunk_horizontal_layer-$trunk_vertical_layer
    puts "floorplan: trunk nets held to $trunk_horizontal_layer-$trunk_vertical_layer"
}

# TRUNK RECORD
# The floorplan check holds the routed trunk to this path.
set file [open $::env(BUILD_DIR)/clock_trunk.txt w]
puts $file "pin core_clk [lmap value [bterm_center [$block findBTerm core_clk]] {expr {$value / double($dbu)}}]"
set index 0
foreach point $trunk_points {
    puts $file "buffer clk_trunk_[incr index] [lmap value $point {expr {$value / double($dbu)}}]"
}
puts $file "corridor [lmap value $corridor {expr {$value / double($dbu)}}]"
puts $file "layers $trunk_horizontal_layer $trunk_vertical_layer"
close $file

write_db $::env(BUILD_DIR)/floorplan.odb
puts "floorplan: trunk [expr {[clock seconds] - $stage_start}] s"
