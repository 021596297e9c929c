# RELEASE 1.0 STAGES
# A stage that release 1.2 takes over runs release 1.0's script as it stands, with release 1.2's settings in place
# of release 1.0's and any of its files renamed. Each replaced text must occur exactly once.
proc run_release_stage {stage {renames {}}} {
    set flow_dir [file dirname [file dirname [file normalize [info script]]]]
    set file [open $flow_dir/cfr/$stage.tcl]
    set text [read $file]
    close $file
    set replacements [list {source $flow_dir/cfr/settings.tcl} {source $flow_dir/cfr_r12/settings.tcl} {*}$renames]
    foreach {old new} $replacements {
        set count [llength [regexp -all -inline -indices -- [regsub -all {[][{}()*+?.\\^$|]} $old {\\&}] $text]]
        if {$count != 1} {
            error "$stage: '$old' occurs $count times in release 1.0's script, not once"
        }
        set text [string map [list $old $new] $text]
    }
    uplevel #0 $text
}
