source [file join [file dirname [info script]] stage.tcl]
run_release_stage route
