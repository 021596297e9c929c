source [file join [file dirname [info script]] stage.tcl]
run_release_stage eco {$::env(BUILD_DIR)/route.odb $::env(BUILD_DIR)/recover.odb}
