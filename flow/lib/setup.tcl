set stage_start [clock seconds]

# THREADS
if {[info exists ::env(PNR_THREADS)]} {
    set_thread_count $::env(PNR_THREADS)
}

# LIBRARIES
# LAYOUT_LEFS: technology first, then cells and macros. LAYOUT_LIBS: the slow corner, macros' views included.
if {[file extension $stage_input] ne ".odb"} {
    foreach lef $::env(LAYOUT_LEFS) {
        read_lef $lef
    }
}
foreach lib $::env(LAYOUT_LIBS) {
    read_liberty $lib
}

# DESIGN
if {[file extension $stage_input] eq ".odb"} {
    read_db $stage_input
} else {
    read_verilog $stage_input
    link_design $design
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
foreach {name value} $sdc_variables {
    set ::env($name) $value
}
read_sdc $::env(SDC)
set_dont_use $dont_use_cells

# PARASITICS
# Estimates follow the extraction rules of the slow corner's RC.
set_extraction_rules_file $::env(RC_RULES)
if {[llength [$block getTrackGrids]] > 0} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
