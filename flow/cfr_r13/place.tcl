source [file join [file dirname [info script]] stage.tcl]
run_release_stage place {{$::env(BUILD_DIR)/gplace.odb} {$::env(BUILD_DIR)/critical.odb}}
