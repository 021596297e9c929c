# EARLIER RELEASES' STAGES
# Release 1.5 runs release 1.3's stage scripts, and through them release 1.2's and 1.0's, as they stand, with its own
# settings in place of theirs and any other text replaced as a stage asks. Each replaced text must occur exactly once.
if {![info exists release_renames]} {
    set release_renames {}
}
if {![info exists r12_renames]} {
    set r12_renames {}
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

# Every earlier settings file that a script sources becomes release 1.5's, which sources them in turn. A rename
# pair that names one stays as it is, so that it still finds its text in the earlier script.
proc release_settings {text} {
    regsub -all -line {^(\s*)source \$flow_dir/cfr_r1[23]/settings\.tcl$} $text \
        {\1source $flow_dir/cfr_r15/settings.tcl} text
    return $text
}

proc run_release_stage {stage {renames {}}} {
    global release_renames
    set flow_dir [file dirname [file dirname [file normalize [info script]]]]
    set replacements [list {source $flow_dir/cfr/settings.tcl} {source $flow_dir/cfr_r15/settings.tcl} \
        {*}$renames {*}$release_renames]
    uplevel #0 [replace_once $flow_dir/cfr/$stage.tcl $replacements]
}

proc run_r12_stage {stage {renames {}}} {
    global r12_renames
    set flow_dir [file dirname [file dirname [file normalize [info script]]]]
    uplevel #0 [release_settings [replace_once $flow_dir/cfr_r12/$stage.tcl [list {*}$renames {*}$r12_renames]]]
}

proc run_r13_stage {stage {renames {}}} {
    set flow_dir [file dirname [file dirname [file normalize [info script]]]]
    uplevel #0 [release_settings [replace_once $flow_dir/cfr_r13/$stage.tcl $renames]]
}
