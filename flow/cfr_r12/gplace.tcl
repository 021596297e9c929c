source [file join [file dirname [info script]] stage.tcl]
run_release_stage gplace
set stage_start [clock seconds]

# SPARE SLACK
# From here on, where the tool offers it, placement and repair give the slack beyond their target for power.
if {[info procs spend_spare_slack] ne ""} {
    spend_spare_slack
    puts "gplace: placement and repair give spare slack for power"
}
write_db $::env(BUILD_DIR)/gplace.odb
puts "gplace: spare slack [expr {[clock seconds] - $stage_start}] s"
