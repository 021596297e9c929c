source [file join [file dirname [file dirname [file normalize [info script]]]] cfr_r13 spares.tcl]
