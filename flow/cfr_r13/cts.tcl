source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] clock.tcl]
run_r12_stage cts {
    {source $flow_dir/cfr_r12/settings.tcl} {source $flow_dir/cfr_r13/settings.tcl}
    {set cells [report_growth $block cts "the clock trees" $cells]} {estimate_parasitics -placement
puts "cts: [sharpen_clock_gates $block $clock_pin_slew_aim $clock_gate_strongest] clock gates take a stronger drive"
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
estimate_parasitics -placement
set cells [report_growth $block cts "the clock trees" $cells]}
    {balance_clock_tree $block $gates $balance_rounds} {balance_clock_tree $block $gates $balance_rounds
puts "cts: [remove_unloaded_clock_cells $block] clock cells without loads removed"}
    {# PORT BUDGETS} {puts "cts: [hold_spares $block 1] spare cells held, flops included"

# PORT BUDGETS}
}
