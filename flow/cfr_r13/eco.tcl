source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] cfr_r12 clock.tcl]
source [file join [file dirname [info script]] clock.tcl]
set release_renames {
    {    repair_design -slew_margin $slew_margin -cap_margin $cap_margin} {    if {$round == 1} {
        puts "eco: [split_slow_leaves $block $clock_leaf_slew_aim] slow leaf nets split"
    }
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin}
}
run_r12_stage eco
