source [file join [file dirname [info script]] stage.tcl]
run_r12_stage eco
