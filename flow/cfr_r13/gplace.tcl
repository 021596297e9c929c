source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] spares.tcl]
set release_renames {
    {$::env(BUILD_DIR)/floorplan.odb} {$::env(BUILD_DIR)/spare.odb}
    {scan_stitch $block} {stitch_without_spares $block}
}
run_r12_stage gplace
