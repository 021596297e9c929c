set stage_start [clock seconds]

# THREADS
if {[info exists ::env(PNR_THREADS)]} {
    set_thread_count $::env(PNR_THREADS)
}

# TOOL OPTIONS
# The tool layer's hook file may set options of the tool's own for the stages' commands, and define procs for what
# OpenROAD's commands do not cover.
set clock_tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}

# LIBRARIES
# LAYOUT_LEFS: technology first, then cells and macros. LAYOUT_LIBS: the slow corner, macros' views included.
# A stage that names more timing corners reads each corner's libraries from corner_libs, the SRAMs' typical views
# in every one of them.
if {[file extension $stage_input] ne ".odb"} {
    foreach lef $::env(LAYOUT_LEFS) {
        read_lef $lef
    }
}
if {![info exists timing_corners]} {
    set timing_corners slow
}
if {[llength $timing_corners] > 1} {
    define_corners {*}$timing_corners
    foreach corner $timing_corners {
        foreach lib $::env([dict get $corner_libs $corner]) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $::env(LAYOUT_LIBS) {
        read_liberty $lib
    }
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
# Behind the clock tree the SDC takes its port budgets from the tree's mean arrival, and clocks are propagated.
if {![info exists clock_tree_built]} {
    set clock_tree_built 0
}
read_sdc $::env(SDC)
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_dont_use $dont_use_cells

# PARASITICS
# Estimates follow the extraction rules of the slow corner's RC where the hook file lets the tool read them, and the
# technology LEF's layer values otherwise.
if {[info procs estimate_with_rules] ne ""} {
    estimate_with_rules $::env(RC_RULES)
}
if {[llength [$block getTrackGrids]] > 0} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
