source [file join [file dirname [info script]] stage.tcl]

# The split of slow leaf nets moves registers alone, and the gated branches are balanced again on the first
# extraction right after it.
run_r13_stage eco {
    {puts "eco: [split_slow_leaves $block $clock_leaf_slew_aim] slow leaf nets split"} {puts "eco: [split_slow_register_leaves $block $clock_leaf_slew_aim] slow leaf nets split"
        set_clock_regions $block
        set gates {}
        foreach inst [$block getInsts] {
            if {[is_clock_gate $inst]} {
                lappend gates $inst
            }
        }
        puts "eco: [balance_clock_branches $block $gates 1 extracted] gated branches moved on the first extraction"
        puts "eco: [remove_unloaded_routed_clock_cells $block] clock cells without loads removed"}
}
