source [file join [file dirname [info script]] stage.tcl]
run_r12_stage recover {
    {source $flow_dir/cfr_r12/settings.tcl} {source $flow_dir/cfr_r13/settings.tcl}
    {regexp {^clk_} [get_full_name $inst]} {regexp {^(clk_|spare_)} [get_full_name $inst]}
}
