source [file join [file dirname [info script]] stage.tcl]
run_r12_stage floorplan {
    {write_db $::env(BUILD_DIR)/floorplan.odb} {source $flow_dir/cfr_r13/clock.tcl
puts "floorplan: the trunk ends in the corridor, [drop_trunk_end $block $::env(BUILD_DIR)/clock_trunk.txt] left out"
write_db $::env(BUILD_DIR)/floorplan.odb}
}
