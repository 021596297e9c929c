source [file join [file dirname [info script]] stage.tcl]
run_r13_stage spare {{source $flow_dir/cfr_r13/spare_reach.tcl} {source $flow_dir/cfr_r15/spare_reach.tcl}}
