# EARLIER RELEASES' STAGES
# Release 1.3 runs release 1.0's and 1.2's stage scripts as they stand, with its own settings in place of theirs and
# any other text replaced as a stage asks. Each replaced text must occur exactly once.
if {![info exists release_renames]} {
    set release_renames {}
}

proc replace_once {file replacements} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach {old new} $replacements {
        set count [llength [regexp -all -inline -indices -- [regsub -all {[][{}()*+?.\\^$|]} $old {\\&}] $text]]
        if {$count != 1} {
            error "[file tail [file dirname $file]]/[file tail $file]: '$old' occurs $count times, not once"
        }
        set text [string map [list $old $new] $text]
    }
    return $text
}

# Release 1.0's script. release_renames holds what the release 1.3 stage replaces in it beyond the settings.
proc run_release_stage {stage {renames {}}} {
    global release_renames
    set flow_dir [file dirname [file dirname [file normalize [info script]]]]
    set replacements [list {source $flow_dir/cfr/settings.tcl} {source $flow_dir/cfr_r13/settings.tcl} \
        {*}$renames {*}$release_renames]
    uplevel #0 [replace_once $flow_dir/cfr/$stage.tcl $replacements]
}

# Release 1.2's script, which either sources its settings or runs release 1.0's script through the proc above.
proc run_r12_stage {stage {renames {}}} {
    set flow_dir [file dirname [file dirname [file normalize [info script]]]]
    uplevel #0 [replace_once $flow_dir/cfr_r12/$stage.tcl $renames]
}
