source [file join [file dirname [info script]] stage.tcl]
run_r13_stage place
