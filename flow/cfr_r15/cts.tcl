source [file join [file dirname [info script]] stage.tcl]

# The tree as the builder leaves it gets strong drivers on its long nets and its upper levels out of the keep-out
# areas before release 1.2's balancing, which now takes the macro port gates too. A move out of an area lengthens the
# nets on either side of the buffer, so the long nets are looked for again after the moves.
set r12_renames {
    {balance_clock_tree $block $gates $balance_rounds} {puts "cts: [strengthen_long_tree_nets $block $clock_long_net $clock_strong_buffer] long tree nets take $clock_strong_buffer"
puts "cts: [keep_tree_out $block $clock_keep_out] tree buffers above the leaves moved out of the keep-out areas"
puts "cts: [strengthen_long_tree_nets $block $clock_long_net $clock_strong_buffer] long tree nets take $clock_strong_buffer after the moves"
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
puts "cts: [trees_in_areas $block $clock_keep_out] tree buffers above the leaves left in the keep-out areas"
balance_clock_branches $block $gates $balance_rounds placement}
}
run_r13_stage cts
